# scan_en settling before the launch pulse

set failures 0

proc note {text} {
  puts "scan_enable: $text"
}

proc failure {text} {
  global failures
  incr failures
  puts "scan_enable: ERROR $text"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    failure "$name is not set"
    return ""
  }
  return $::env($name)
}

proc readable {path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    failure "missing input: $path"
    return 0
  }
  return 1
}

proc finish {} {
  global failures
  puts "scan_enable: RESULT failures $failures"
  exit [expr {$failures > 0}]
}

set corner [setting SCAN_ENABLE_CORNER]
set sdc [setting SCAN_ENABLE_SDC]
set slices [setting SCAN_ENABLE_SLICES]
set top_netlist [setting SCAN_ENABLE_TOP_NETLIST]
set top_spef [setting SCAN_ENABLE_TOP_SPEF]
set slice_netlist [setting SCAN_ENABLE_SLICE_NETLIST]
set slice_spef [setting SCAN_ENABLE_SLICE_SPEF]
set expected_flops [setting SCAN_ENABLE_FLOPS]
set expected_gates [setting SCAN_ENABLE_GATES]
set report [setting SCAN_ENABLE_REPORT]
set window [setting SCAN_ENABLE_WINDOW_PS]
note "corner $corner, constraints $sdc"

# read the corner's libraries and both netlists
foreach library [setting SCAN_ENABLE_LIBS] {
  if {[readable $library]} {
    read_liberty $library
  }
}
if {!([readable $top_netlist] && [readable $slice_netlist] && [readable $sdc]
      && [readable $top_spef] && [readable $slice_spef])} {
  finish
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design pmsc_top

# parasitics of the top and of each slice copy
proc read_parasitics {} {
  global top_spef slice_spef slices
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}
read_parasitics

# Capture constraints, with scan_en released from its case value and timed from the clk edge.
set clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
read_parasitics

# Return 1 when a pin's net is driven by tie cells alone.
proc tied {pin} {
  set drivers 0
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] ne "output"} {
      continue
    }
    if {![string match "TIE*" [get_property [get_cells -of_objects $other] ref_name]]} {
      return 0
    }
    incr drivers
  }
  return [expr {$drivers > 0}]
}

# Every scan enable pin of the flat design, the clock gates' test enables apart from the flops'.
# Spare flops (spare_*) lie on no chain and have SE tied low, so they are counted apart. A spare
# flop whose SE is not tied stays among the chain flops and fails the count below.
set flop_enables {}
set gate_enables {}
set spare_enables {}
foreach pin [get_pins -hierarchical -quiet */SE] {
  set cell [get_cells -of_objects $pin]
  if {[string match "ICG*" [get_property $cell ref_name]]} {
    lappend gate_enables $pin
  } elseif {[string match "spare_*" [get_name $cell]] && [tied $pin]} {
    lappend spare_enables $pin
  } else {
    lappend flop_enables $pin
  }
}
set enables [concat $flop_enables $gate_enables]
note "[llength $flop_enables] scan enable pins of flops, [llength $gate_enables] test enable pins of clock gates"
note "[llength $spare_enables] spare flops with SE tied low left out"
if {[llength $flop_enables] != $expected_flops} {
  failure "[llength $flop_enables] scan enable pins, but the chains hold $expected_flops flops"
}
if {[llength $gate_enables] != $expected_gates} {
  failure "[llength $gate_enables] clock gate test enable pins, but the netlists hold $expected_gates gates"
}

# latest and earliest arrival at any scan enable pin
set latest ""
set earliest ""
foreach pin $enables {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
    set kind [expr {$pin in $gate_enables ? "clock gate" : "flop"}]
    failure "no arrival from scan_en at $kind pin [get_full_name $pin]"
    continue
  }
  set late [expr {max($rise_late, $fall_late)}]
  set early [expr {min($rise_early, $fall_early)}]
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late [get_full_name $pin]]
  }
  if {$earliest eq "" || $early < [lindex $earliest 0]} {
    set earliest [list $early [get_full_name $pin]]
  }
}
if {$latest eq ""} {
  failure "no scan enable pin was reached from scan_en"
  finish
}
puts [format "scan_enable: RESULT latest_arrival_ps %.1f" [lindex $latest 0]]
puts [format "scan_enable: RESULT earliest_arrival_ps %.1f" [lindex $earliest 0]]
note "latest at [lindex $latest 1], earliest at [lindex $earliest 1]"

# The setup slack against the next clk edge gives the settling time as period minus slack,
# with the capture clock's latency, the setup time, the derates and the uncertainty counted.
# Only clk pulses in capture, so the hclk registers' bound from the crossing constraints is left out.
set period [get_property [get_clocks clk] period]
set setup_path [lindex [find_timing_paths -from [get_ports scan_en] -to [get_clocks clk] -path_delay max] 0]
set hold_path [lindex [find_timing_paths -from [get_ports scan_en] -to [get_clocks clk] -path_delay min] 0]
if {$setup_path eq "" || $hold_path eq ""} {
  failure "no timing path from scan_en to a clk register"
  finish
}
set setup_slack [get_property $setup_path slack]
set hold_slack [get_property $hold_path slack]
note "worst setup at [get_full_name [get_property $setup_path endpoint]]"
note "worst hold at [get_full_name [get_property $hold_path endpoint]]"
puts [format "scan_enable: RESULT setup_slack_ps %.1f" $setup_slack]
puts [format "scan_enable: RESULT hold_slack_ps %.1f" $hold_slack]
puts [format "scan_enable: RESULT settle_ps %.1f" [expr {$period - $setup_slack}]]

# the test procedure keeps scan_en still for this long on either side of the capture pulses
if {$period - $setup_slack > $window} {
  failure "scan_en needs [format %.1f [expr {$period - $setup_slack}]] ps before the launch pulse, more than $window ps"
}
if {-$hold_slack > $window} {
  failure "scan_en needs [format %.1f [expr {-$hold_slack}]] ps after the capture pulse, more than $window ps"
}

# keep the two worst paths
set channel [open $report w]
puts $channel "scan_en into the scan enable pins, corner $corner\n"
close $channel
report_checks -from [get_ports scan_en] -to [get_clocks clk] -path_delay max -fields {slew capacitance fanout} \
  -digits 1 >> $report
report_checks -from [get_ports scan_en] -to [get_clocks clk] -path_delay min -fields {slew capacitance fanout} \
  -digits 1 >> $report

finish
