# Flat timing across the hierarchy

set failures 0

proc note {text} {
  puts "flat_timing: $text"
}

proc failure {text} {
  global failures
  incr failures
  puts "flat_timing: ERROR $text"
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

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report [setting FLAT_REPORT]
set paths [setting FLAT_PATHS]
set sdc [setting FLAT_SDC]
set slices [setting FLAT_SLICES]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set slice_netlist [setting FLAT_SLICE_NETLIST]
set slice_spef [setting FLAT_SLICE_SPEF]
note "mode $mode, corner $corner"

# read the corner's libraries
set libraries [setting FLAT_LIBS]
foreach library $libraries {
  if {[readable $library]} {
    read_liberty $library
  }
}
if {!([readable $top_netlist] && [readable $slice_netlist] && [readable $sdc])} {
  puts "flat_timing: RESULT failures $failures"
  exit 1
}

# link the top with the slices' own netlists
note "linking $top_netlist and $slice_netlist"
read_verilog $slice_netlist
read_verilog $top_netlist
link_design pmsc_top
set missing {}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {[llength $instance] == 0 || [get_property $instance ref_name] ne "pmsc_slice"} {
    lappend missing $slice
  }
}
if {[llength $missing]} {
  failure "no pmsc_slice instance named $missing"
}

# read each copy's parasitics, the slice's once per instance
proc read_parasitics {} {
  global top_spef slice_spef slices
  if {[readable $top_spef]} {
    read_spef $top_spef
  }
  if {[readable $slice_spef]} {
    foreach slice $slices {
      read_spef -path $slice $slice_spef
    }
  }
}
note "reading parasitics"
read_parasitics

# read the mode's constraints
note "reading $sdc"
set clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# The top's SDC names only its own SRAMs, and each slice's SDC derates its ways as
# typical-only macros. Apply that derate here too, or flat paths through them gain margin.
set slice_macros [get_lib_cells -quiet [lmap macro [setting FLAT_SLICE_MACROS] { string cat */ $macro }]]
if {[llength $slice_macros] == 0} {
  failure "no Liberty cell for the slice's SRAMs [setting FLAT_SLICE_MACROS]"
} else {
  set_timing_derate -early 0.90 -cell_delay $slice_macros
  set_timing_derate -late 1.10 -cell_delay $slice_macros
}

# read an extra constraint file (the bad case)
if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
  note "reading $::env(FLAT_EXTRA)"
  source $::env(FLAT_EXTRA)
}

# Read the parasitics again: a load set by the SDC after they are read is timed wrongly until then.
read_parasitics

# Check that every driver with a load has parasitics, which catches a SPEF that missed its instance.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  failure "[llength $unannotated] loaded drivers without parasitics, such as [lrange $unannotated 0 4]"
}
puts "flat_timing: RESULT unannotated [llength $unannotated]"

# report worst setup and hold slack
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat_timing: RESULT setup_ps %.1f" $setup]
puts [format "flat_timing: RESULT hold_ps %.1f" $hold]
puts [format "flat_timing: RESULT setup_tns_ps %.1f" [total_negative_slack -max]]
puts [format "flat_timing: RESULT hold_tns_ps %.1f" [total_negative_slack -min]]

# write the worst paths
set channel [open $report w]
puts $channel "Flat timing of pmsc_top, mode $mode, corner $corner\n"
close $channel
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 >> $report

# write the worst setup path of each end point, and the clock edges they start from
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format json > $paths
foreach clock [all_clocks] {
  puts "flat_timing: CLOCK [get_name $clock] [$clock waveform]"
}

# Take each clk sink's arrival from the rising clock edge, midway between early and late, as the
# sign-off's clock checks do. Registers of the top and the slices and the SRAM clock pins count.
set head "(clk ^) "
set groups {}
set lowest {}
set highest {}
set sinks [all_registers -clock clk -clock_pins]
set latches {}
foreach pin [all_registers -clock clk -level_sensitive -clock_pins] {
  dict set latches [get_full_name $pin] 1
}
note "measuring [llength $sinks] clk sinks"
foreach pin $sinks {
  set name [get_full_name $pin]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] "%s %f:%f" edge early late] != 3} {
    failure "no clk arrival at $name"
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set group sram
  } elseif {[dict exists $latches $name]} {
    set group latch
  } elseif {[regexp {^([^/]+)/} $name -> owner] && $owner in $slices} {
    set group $owner
  } else {
    set group top
  }
  dict lappend groups $group [list $arrival $name]
  if {$lowest eq "" || $arrival < [lindex $lowest 0]} {
    set lowest [list $arrival $name]
  }
  if {$highest eq "" || $arrival > [lindex $highest 0]} {
    set highest [list $arrival $name]
  }
}
foreach group [lsort [dict keys $groups]] {
  set arrivals [lsort -real -index 0 [dict get $groups $group]]
  puts [format "flat_timing: clk arrival %-8s %6d sinks, %7.1f to %7.1f ps" $group [llength $arrivals] \
    [lindex $arrivals 0 0] [lindex $arrivals end 0]]
}
foreach slice $slices {
  if {![dict exists $groups $slice]} {
    failure "no clk sink found in $slice"
  }
}
if {$lowest ne ""} {
  set skew [expr {[lindex $highest 0] - [lindex $lowest 0]}]
  puts [format "flat_timing: earliest %.1f ps at %s" {*}$lowest]
  puts [format "flat_timing: latest %.1f ps at %s" {*}$highest]
  puts [format "flat_timing: RESULT skew_ps %.1f" $skew]
}

puts "flat_timing: RESULT failures $failures"
exit [expr {$failures > 0}]
