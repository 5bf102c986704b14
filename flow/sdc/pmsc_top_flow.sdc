# Pandeiro-MSC top, layout flow

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical timing view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set tap [at_mean_arrival tck]

# Leave the test controls free, so that repair buffers scan enable and the reset bypass
# and the shift paths get hold repair. The sign-off modes hold them by case analysis.
set_input_delay {*}$core 0 [get_ports {test_mode scan_en}]

# Repair core inputs for hold against a reference 20 ps earlier. The flat check takes the mean
# clk arrival over every register, which the slices' flops outnumber five to one, and that mean
# lay 18 ps before the top's own in the first layout with spares (input hold -7.7 ps flat).
set input_hold_margin 20

# ingress
set_input_delay {*}$core -max 530 [get_ports {req_valid req_header*}]
set_input_delay {*}$core -min -$input_hold_margin [get_ports {req_valid req_header*}]

set_output_delay {*}$core -max 530 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# controller commands
set_output_delay {*}$core -max 470 [get_ports {cmd_fast_valid* cmd_fast_data* cmd_slow_valid* cmd_slow_data*}]
set_output_delay {*}$core -min 0 [get_ports {cmd_fast_valid* cmd_fast_data* cmd_slow_valid* cmd_slow_data*}]
set_input_delay {*}$core -max 470 [get_ports {cmd_fast_credit* cmd_slow_credit*}]
set_input_delay {*}$core -min -$input_hold_margin [get_ports {cmd_fast_credit* cmd_slow_credit*}]

# swap data
set_input_delay {*}$core -max 590 [get_ports {swap_fast_rd_valid swap_fast_rd_tag* swap_fast_rd_data* swap_fast_wr_ready swap_slow_rd_valid swap_slow_rd_tag* swap_slow_rd_data* swap_slow_wr_ready}]
set_input_delay {*}$core -min -$input_hold_margin [get_ports {swap_fast_rd_valid swap_fast_rd_tag* swap_fast_rd_data* swap_fast_wr_ready swap_slow_rd_valid swap_slow_rd_tag* swap_slow_rd_data* swap_slow_wr_ready}]
set_output_delay {*}$core -max 590 [get_ports {swap_fast_rd_ready swap_fast_wr_valid swap_fast_wr_tag* swap_fast_wr_data* swap_slow_rd_ready swap_slow_wr_valid swap_slow_wr_tag* swap_slow_wr_data*}]
set_output_delay {*}$core -min 0 [get_ports {swap_fast_rd_ready swap_fast_wr_valid swap_fast_wr_tag* swap_fast_wr_data* swap_slow_rd_ready swap_slow_wr_valid swap_slow_wr_tag* swap_slow_wr_data*}]

# scan chains, 40% of the period outside
set_input_delay {*}$core -max 470 [get_ports scan_in*]
set_input_delay {*}$core -min -$input_hold_margin [get_ports scan_in*]
set_output_delay {*}$core -max 470 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# AHB-Lite, fabric clock; the system releases hresetn on an hclk edge
set_input_delay {*}$fabric -max 1250 [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 1250 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]

# JTAG, 40% of the TCK period
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# asynchronous resets
# The asynchronous resets are bounded only by their maximum delay from the pin, so their
# input delay counts from the clock source and not from the mean register arrival.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]
# Bound rst_n and trst_n to 1176 ps. Each enters its clocks through a reset synchronizer,
# and rst_n also clears the ready and valid outputs at once.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
# Drop their hold checks, because the synchronizers take the release in any cycle.
set_false_path -hold -from [get_ports {rst_n trst_n}]

# Bound hresetn to two core cycles into the core clock. It keeps its AHB budget on hclk,
# and reaches clk only through a reset synchronizer or, in test mode, its bypass.
set_max_delay 2352 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# crossings between the core and fabric clocks
# Bound clk to hclk to 1176 ps, so that a held word settles before its synchronized qualifier.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Drop hold from clk to hclk, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Bound hclk to clk to 1176 ps, so that a held word settles before its synchronized qualifier.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Drop hold from hclk to clk, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# crossings between the core and TAP clocks
# Bound clk to tck to 1176 ps, so that a held word settles before its synchronized qualifier.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Drop hold from clk to tck, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# Bound tck to clk to 1176 ps, so that a held word settles before its synchronized qualifier.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Drop hold from tck to clk, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
