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

# Reroute the nets that the router left with violations, from scratch and with a new seed each
# round, because its own last iterations can stall on a few markers. From the third round on,
# the nets with wires near a marker are rerouted too, to free its tracks.
proc eco_drc_markers {report} {
  set markers {}
  if {[file exists $report]} {
    set channel [open $report]
    set name ""
    foreach line [split [read $channel] "\n"] {
      regexp {srcs:.*net:(\S+)} $line -> name
      if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend markers [list $name $x0 $y0 $x1 $y1]
      }
    }
    close $channel
  }
  return $markers
}

proc eco_nets_near {block markers reach} {
  set dbu [$block getDefUnits]
  set boxes {}
  foreach marker $markers {
    lassign $marker name x0 y0 x1 y1
    lappend boxes [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
      [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set bbox [[$net getWire] getBBox]
    if {$bbox eq "" || $bbox eq "NULL"} {
      continue
    }
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {[$bbox xMax] >= $bx0 && [$bbox xMin] <= $bx1 && [$bbox yMax] >= $by0 && [$bbox yMin] <= $by1} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
set block [ord::get_db_block]
for {set round 1} {$round <= 6} {incr round} {
  set markers [eco_drc_markers $drc_report]
  set nets [lsort -unique [lmap marker $markers {lindex $marker 0}]]
  puts "eco: round $round, [llength $markers] routing violations on [llength $nets] nets"
  if {![llength $markers]} {
    break
  }
  if {$round >= 3} {
    set nets [lsort -unique [concat $nets [eco_nets_near $block $markers 1.0]]]
    puts "eco: rerouting [llength $nets] nets near the violations"
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -or_seed $round -verbose 1
}
set markers [eco_drc_markers $drc_report]
puts "eco: [llength $markers] routing violations left"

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
