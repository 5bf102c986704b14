# Slice timing report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SLICE_REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Sign-off times with 5% on-chip variation on cells and wires, so the layout is read so too.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# take placed wires, or the routed design's parasitics at each corner
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  set_propagated_clock [all_clocks]
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
puts "report_timing: $stage, 5% derates, into $report"
report_wns -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Utilization counts cells and taps, without fill and decap, and the macros, over the core less the notch.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set notch [expr {round($::env(SLICE_NOTCH) * $dbu)}]
set notch_width [expr {max(0, [$core xMax] - max([$core xMin], [$die xMax] - $notch))}]
set notch_height [expr {max(0, min([$core yMax], $notch) - [$core yMin])}]
set free [expr {double([$core dx]) * [$core dy] - double($notch_width) * $notch_height}]
set channel [open $report a]
puts $channel [format "utilization %.1f %%" [expr {100.0 * $used / $free}]]
puts $channel [format "core %.3f x %.3f um, die %.3f x %.3f um" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
close $channel
puts [format "report_timing: utilization %.1f %%" [expr {100.0 * $used / $free}]]
