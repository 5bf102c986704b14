# Pandeiro-MSC slice, memory test

# clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical timing view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Hold the test controls low, because the memory test runs through the functional clock and reset paths.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Slice port budgets at 1176 ps with 35 ps of uncertainty. The top's dispatch register (cycle 2)
# feeds the slice input register (cycle 3), and the top's other controls also leave registers.
# The top keeps 700 ps of such a cycle for clock-to-output and up to 250 um of strip wire, and
# the slice keeps 441 ps to its first register. Status, credit and request outputs mirror that.
# Command outputs leave slice registers for top ports with 470 ps outside the top. The wire
# from a slice pin to the south edge gets 300 ps (slices 0 and 1 cross about 200 um), so the
# slice sees 770 ps outside and keeps 371 ps. The controller credits come in the same way.
# The synchronized reset gets 600 ps, to leave the slice time for its own reset tree.

# reset
set_input_delay {*}$core -max 600 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# dispatch
set_input_delay {*}$core -max 700 [get_ports {disp_valid disp_sweep disp_error disp_write disp_line* disp_tag* disp_region*}]
set_input_delay {*}$core -min 0 [get_ports {disp_valid disp_sweep disp_error disp_write disp_line* disp_tag* disp_region*}]
set_output_delay {*}$core -max 700 [get_ports disp_credit]
set_output_delay {*}$core -min 0 [get_ports disp_credit]

# commands
set_output_delay {*}$core -max 770 [get_ports {cmd_fast_valid cmd_fast_data* cmd_slow_valid cmd_slow_data*}]
set_output_delay {*}$core -min 0 [get_ports {cmd_fast_valid cmd_fast_data* cmd_slow_valid cmd_slow_data*}]
set_input_delay {*}$core -max 770 [get_ports {cmd_fast_credit cmd_slow_credit}]
set_input_delay {*}$core -min 0 [get_ports {cmd_fast_credit cmd_slow_credit}]

# staging and metadata return
set_input_delay {*}$core -max 700 [get_ports {stage_gnt stage_gnt_slot_a* stage_gnt_slot_b* stage_rd_done* meta_valid meta_fetch* meta_beat* meta_data*}]
set_input_delay {*}$core -min 0 [get_ports {stage_gnt stage_gnt_slot_a* stage_gnt_slot_b* stage_rd_done* meta_valid meta_fetch* meta_beat* meta_data*}]
set_output_delay {*}$core -max 700 [get_ports {stage_req stage_req_two sweep_done}]
set_output_delay {*}$core -min 0 [get_ports {stage_req stage_req_two sweep_done}]

# configuration, status and memory test
set_input_delay {*}$core -max 700 [get_ports {cfg_threshold* cfg_inject_arm cfg_inject_mask* mbist_quiesce mbist_start mbist_pattern}]
set_input_delay {*}$core -min 0 [get_ports {cfg_threshold* cfg_inject_arm cfg_inject_mask* mbist_quiesce mbist_start mbist_pattern}]
set_output_delay {*}$core -max 700 [get_ports {stat_ready stat_idle stat_illegal stat_ecc_corr stat_ecc_uncorr mbist_done mbist_fail*}]
set_output_delay {*}$core -min 0 [get_ports {stat_ready stat_idle stat_illegal stat_ecc_corr stat_ecc_uncorr mbist_done mbist_fail*}]

# scan chains, 40% of the period outside
set_input_delay {*}$core -max 470 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 470 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
