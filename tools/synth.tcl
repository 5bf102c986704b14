# Synthesis script

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir
puts "synth: $top into $out_dir"

set_thread_count $::env(SYNTH_THREADS)

# read cells, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# read the RTL, modules found by file name
set rtl_options [list -top $top -library_dir $::env(SYNTH_RTL_DIR)]
foreach box $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

puts "synth: constraints $::env(SYNTH_SDC)"
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/netlist.v
puts "synth: wrote $out_dir/netlist.v"
