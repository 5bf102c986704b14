# Port timing of the slice, flat or from its model

set kind $::env(SPREAD_KIND)
foreach library $::env(SPREAD_LIBS) {
  read_liberty $library
}
read_verilog $::env(SPREAD_NETLIST)
link_design $::env(SPREAD_TOP)
if {$kind eq "flat"} {
  read_spef $::env(SPREAD_SPEF)
}
puts "model_spread: $kind at $::env(SPREAD_CORNER)"

# The conditions of the views: no driving cells, 10 fF on outputs, test controls free and
# no clock source latency. Only the flat netlist takes the derates, because the model was
# written with them.
set period 1176
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]
if {$kind eq "flat"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32}]
} elseif {[info exists ::env(SPREAD_DERATE)] && $::env(SPREAD_DERATE)} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} { lappend inputs $port }
}
set outputs [all_outputs]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

proc worst_slack {direction port side} {
  set ends [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "" }
  return [get_property [lindex $ends 0] slack]
}

# Setup and hold at an input are what the port needs before and after the clock edge,
# and clock-to-output is the latest and earliest arrival at an output.
set out [open $::env(SPREAD_OUT) w]
foreach port $inputs {
  set setup [worst_slack -from $port max]
  set hold [worst_slack -from $port min]
  set name [get_full_name $port]
  if {$setup ne ""} { puts $out "$name setup [format %.2f [expr {$period - $setup}]]" }
  if {$hold ne ""} { puts $out "$name hold [format %.2f [expr {-$hold}]]" }
}
foreach port $outputs {
  set late [worst_slack -to $port max]
  set early [worst_slack -to $port min]
  set name [get_full_name $port]
  if {$late ne ""} { puts $out "$name clock_to_output_max [format %.2f [expr {$period - $late}]]" }
  if {$early ne ""} { puts $out "$name clock_to_output_min [format %.2f $early]" }
}
close $out
puts "model_spread: done"
