# Reroute of marked nets

# Reroute the nets that the router left with violations, from scratch and with a new seed each
# round, because its own last iterations can stall on a few markers. From the third round on,
# the nets with wires near a marker are rerouted too, to free its tracks.
proc reroute_markers {report} {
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

proc reroute_nets_near {block markers reach} {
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

set block [ord::get_db_block]
for {set round 1} {$round <= 6} {incr round} {
  set markers [reroute_markers $::reroute_report]
  set nets [lsort -unique [lmap marker $markers {lindex $marker 0}]]
  puts "reroute: round $round, [llength $markers] routing violations on [llength $nets] nets"
  if {![llength $markers]} {
    break
  }
  if {$round >= 3} {
    set nets [lsort -unique [concat $nets [reroute_nets_near $block $markers 1.0]]]
    puts "reroute: rerouting [llength $nets] nets near the violations"
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reroute_report -or_seed $round -verbose 1
}
set markers [reroute_markers $::reroute_report]
puts "reroute: [llength $markers] routing violations left"
