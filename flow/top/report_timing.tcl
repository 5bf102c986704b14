# Top timing report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Sign-off times with 5% on-chip variation on cells and wires, so the layout is read so too.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# take routed parasitics at each corner, global routes, or placed wires
set spef $::env(RESULTS_DIR)/$stage.spef
set guides $::env(RESULTS_DIR)/route.guide
if {[file exists $spef]} {
  set_propagated_clock [all_clocks]
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set wires "extracted"
} elseif {[string match 5_* $stage] && [file exists $guides]} {
  set_propagated_clock [all_clocks]
  read_guides $guides
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement"
}

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
puts "report_timing: $stage, 5% derates, $wires, into $report"
report_wns -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Skew counts the slices' own tree from their timing views, as flat timing would.
if {[string match {[456]_*} $stage]} {
  foreach corner {slow fast} {
    report_clock_skew -corner $corner -include_internal_latency >> $report
    report_clock_latency -corner $corner -include_internal_latency >> $report
  }
}

# Utilization counts cells and taps, without fill and decap, and the SRAMs, over the core less
# the slices and the keep-out's channel cross.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set used 0.0
set slices 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "pmsc_slice"} {
    set slices [expr {$slices + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set used [expr {$used + $area}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set channel $::env(TOP_CHANNEL)
set keepout $::env(TOP_KEEPOUT)
set cross [expr {2 * $keepout * $channel - $channel * $channel}]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $slices - $cross}]
set utilization [expr {100.0 * $used / $free}]
set channel [open $report a]
puts $channel [format "utilization %.1f %%" $utilization]
puts $channel [format "core %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$die dx]) / [$die dy]}]]
close $channel
puts [format "report_timing: utilization %.1f %%" $utilization]
