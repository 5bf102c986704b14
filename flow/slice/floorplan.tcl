# Slice notch and pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# cut the rows under the notch at the south-east corner
set notch [expr {int(round($::env(SLICE_NOTCH) * $dbu))}]
set notch_x [expr {$die_width - $notch}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch || [$box xMax] <= $notch_x} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set kept [expr {($notch_x - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $kept [$site getWidth]
}

# keep cells and M1 to M6 out of the notch
set notch_box [list $notch_x 0 $die_width $notch]
odb::dbBlockage_create $block {*}$notch_box
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch_box
}
puts [format "floorplan: notch %.3f %.3f %.3f %.3f" \
  {*}[lmap value $notch_box {expr {double($value) / $dbu}}]]

# order the ports as the RTL declares them
set buses {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bus $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> bus bit
  if {![dict exists $buses $bus]} {
    dict set buses $bus [dict size $buses]
  }
  lappend ports [list $name [expr {[dict get $buses $bus] * 4096 + $bit}]]
}
set ports [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]

# Pins go on M5 tracks in slots whose set is symmetric about the die's centre line, so that
# the MY copy of the slice finds every pin on a track.
set pin_layer [$tech findLayer M5]
set track_grid [$block findTrackGrid $pin_layer]
set track_origin [lindex [$track_grid getGridPatternX 0] 0]
set track_pitch [lindex [$track_grid getGridPatternX 0] 2]
set track_count [expr {($die_width - 2 * $track_origin) / $track_pitch + 1}]
set pin_count [llength $ports]
set corner_tracks [expr {int(2.0 * $dbu / $track_pitch)}]
set step [expr {($track_count - 1 - 2 * $corner_tracks) / ($pin_count - 1)}]
if {(($track_count - 1) - ($pin_count - 1) * $step) % 2} {
  incr step -1
}
set first [expr {(($track_count - 1) - ($pin_count - 1) * $step) / 2}]

# Clock in the middle of the edge, scan_in[i] and scan_out[i] at the two ends of the i-th
# eighth of it, where chain i starts and ends; the other ports fill the slots in order.
set slots [dict create]
set middle [expr {$pin_count / 2}]
dict set slots $middle clk
for {set i 0} {$i < 8} {incr i} {
  foreach {port share} [list scan_in\[$i\] 0.1 scan_out\[$i\] 0.9] {
    set slot [expr {int(($i + $share) * $pin_count / 8.0)}]
    while {[dict exists $slots $slot]} {
      incr slot
    }
    dict set slots $slot $port
  }
}
set placed [dict values $slots]
set slot 0
foreach name $ports {
  if {$name in $placed} {
    continue
  }
  while {[dict exists $slots $slot]} {
    incr slot
  }
  dict set slots $slot $name
}

# place the pins on the north edge
set pin_length 0.192
foreach slot [lsort -integer [dict keys $slots]] {
  set x [expr {double($track_origin + ($first + $slot * $step) * $track_pitch) / $dbu}]
  set y [expr {double($die_height) / $dbu - $pin_length / 2}]
  place_pin -pin_name [dict get $slots $slot] -layer M5 -location [list $x $y] \
    -pin_size [list 0.024 $pin_length]
}
puts [format "floorplan: %d pins on M5, every %d tracks from track %d" $pin_count $step $first]

source $::env(SLICE_DIR)/scan_swap.tcl
