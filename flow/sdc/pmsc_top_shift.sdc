# Pandeiro-MSC top, scan shift

# clocks
# clk and hclk come from one tester edge in shift and are timed together, so the chain
# link from clk to hclk is checked through its lockup latch.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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

# Hold test mode and scan enable high, because the tester keeps both asserted through the shift.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set tap [at_mean_arrival tck]

# ingress
set_input_delay {*}$core -max 530 [get_ports {req_valid req_header*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_header*}]

set_output_delay {*}$core -max 530 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# controller commands
set_output_delay {*}$core -max 470 [get_ports {cmd_fast_valid* cmd_fast_data* cmd_slow_valid* cmd_slow_data*}]
set_output_delay {*}$core -min 0 [get_ports {cmd_fast_valid* cmd_fast_data* cmd_slow_valid* cmd_slow_data*}]
set_input_delay {*}$core -max 470 [get_ports {cmd_fast_credit* cmd_slow_credit*}]
set_input_delay {*}$core -min 0 [get_ports {cmd_fast_credit* cmd_slow_credit*}]

# swap data
set_input_delay {*}$core -max 590 [get_ports {swap_fast_rd_valid swap_fast_rd_tag* swap_fast_rd_data* swap_fast_wr_ready swap_slow_rd_valid swap_slow_rd_tag* swap_slow_rd_data* swap_slow_wr_ready}]
set_input_delay {*}$core -min 0 [get_ports {swap_fast_rd_valid swap_fast_rd_tag* swap_fast_rd_data* swap_fast_wr_ready swap_slow_rd_valid swap_slow_rd_tag* swap_slow_rd_data* swap_slow_wr_ready}]
set_output_delay {*}$core -max 590 [get_ports {swap_fast_rd_ready swap_fast_wr_valid swap_fast_wr_tag* swap_fast_wr_data* swap_slow_rd_ready swap_slow_wr_valid swap_slow_wr_tag* swap_slow_wr_data*}]
set_output_delay {*}$core -min 0 [get_ports {swap_fast_rd_ready swap_fast_wr_valid swap_fast_wr_tag* swap_fast_wr_data* swap_slow_rd_ready swap_slow_wr_valid swap_slow_wr_tag* swap_slow_wr_data*}]

# scan chains, 40% of the period outside
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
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

# crossings between the core and TAP clocks
# Bound clk to tck to 1176 ps, so that a held word settles before its synchronized qualifier.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Drop hold from clk to tck, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# Bound tck to clk to 1176 ps, so that a held word settles before its synchronized qualifier.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Drop hold from tck to clk, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# functional data pins in shift
# Drop hold from hclk registers to the data pins of clk registers, because scan_en selects SI
# through the whole shift and the register file's crossings that end on D carry nothing then.
# The chain links end on SI and keep their hold checks.
set_false_path -hold -from [all_registers -clock hclk] -to [get_pins -of_objects [all_registers -clock clk] -filter "name == D"]
# Bound hresetn into the core clock as in the functional mode, and drop its hold there, because
# its synchronizer takes the release in any cycle. It keeps its hold check on hclk.
set_max_delay 2352 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]
