# Top ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TOP_DIR)/final_rc.tcl

# time as sign-off does: the final constraints, propagated clocks and 5% on cells and wires
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# extract the routed wires at each corner
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/7_eco.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

eco_extract
eco_report "before repair"
report_checks -path_delay max -corner slow -group_path_count 3 -format end

# Repair the last misses on the routed wires. The fillers come out first to leave room for new
# cells, and the hook reroutes and extracts what it changes.
remove_fillers
source $::env(ECO_REPAIR_TCL)

# reroute what the repair's route left with violations
set ::reroute_report $::env(REPORTS_DIR)/7_eco_drc.rpt
source $::env(TOP_DIR)/reroute_marked.tcl

# fillers and supplies for the cells that moved
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_extract
eco_report "after repair"
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end

# write the ECO layout
write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog $::env(RESULTS_DIR)/7_eco.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_eco.sdc
