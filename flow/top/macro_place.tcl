# Slice and SRAM placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set channel $::env(TOP_CHANNEL)

# find the slices and SRAMs by master, in the order of their names
set slices {}
set staging {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "pmsc_slice"} {
    regexp {slice\D*(\d+)} [$inst getName] -> index
    lappend slices [list $index $inst]
  } elseif {$master eq "fakeram_256x128"} {
    lappend staging [$inst getName]
  } elseif {$master eq "fakeram7_64x256"} {
    set table $inst
  }
}
set slices [lsort -integer -index 0 $slices]
set staging [lsort -dictionary $staging]
set slice_master [[lindex $slices 0 1] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# The slices stand in two rows above the south strip.
set row_height 0.270
set south [expr {$row_height * ceil($::env(TOP_SOUTH_STRIP) / $row_height - 0.01)}]
set west_x $core_x0
set south_y [expr {$core_y0 + $south}]
set north_y [expr {$south_y + $slice_height + $channel}]

# Mirror the slices so that their notches meet at the junction of the channels. Slice ports
# face the strip of their row, and place_macro keeps mirrored pins on the routing tracks.
proc place_slice {inst x y orientation} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  puts [format "macro_place: %s %s at %.3f %.3f" $name $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  return [expr {double([$box xMax]) / $dbu}]
}
set west_end [place_slice [lindex $slices 0 1] $west_x $north_y R0]
place_slice [lindex $slices 2 1] $west_x $south_y MX

# Moving onto the tracks can widen the channel, so ask for one M5 pitch less and step back
# until the channel is within TOP_CHANNEL.
set east_x [expr {$west_end + $channel - 0.048}]
foreach index {1 3} orientation {MY R180} y [list $north_y $south_y] {
  set inst [lindex $slices $index 1]
  set x $east_x
  place_slice $inst $x $y $orientation
  while {double([[$inst getBBox] xMin]) / $dbu - $west_end > $channel + 0.0005} {
    set x [expr {$x - 0.048}]
    place_slice $inst $x $y $orientation
  }
}

# Put the mode table in the column's north-east corner, next to the ingress, with its pin
# edge facing west into the logic gap beside slice 1.
set table_master [$table getMaster]
set table_width [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]
set x [expr {$core_x1 - $table_width}]
set y [expr {$core_y1 - $table_height}]
puts [format "macro_place: %s at %.3f %.3f R0" [$table getName] $x $y]
place_macro -macro_name [$table getName] -location [list $x $y] -orientation R0

# Stand the staging macros side by side on the south strip, above the swap pins. The west one
# is mirrored, so both pin edges face the logic gap between them.
set stage_master [[$block findInst [lindex $staging 0]] getMaster]
set stage_width [expr {double([$stage_master getWidth]) / $dbu}]
set x [expr {$core_x1 - $stage_width}]
set places [list \
  [list [expr {$x - $::env(TOP_COLUMN_GAP) - $stage_width}] MY] \
  [list $x R0]]
foreach name $staging place $places {
  lassign $place x orientation
  puts [format "macro_place: %s at %.3f %.3f %s" $name $x $south_y $orientation]
  place_macro -macro_name $name -location [list $x $south_y] -orientation $orientation
}

# The keep-out is the square of the notches and the channel cross around the junction of the
# placed slices.
set north_west [[lindex $slices 0 1] getBBox]
set north_east [[lindex $slices 1 1] getBBox]
set south_west [[lindex $slices 2 1] getBBox]
set center_x [expr {([$north_west xMax] + [$north_east xMin]) / 2.0 / $dbu}]
set center_y [expr {([$north_west yMin] + [$south_west yMax]) / 2.0 / $dbu}]
set half [expr {$::env(TOP_KEEPOUT) / 2.0}]
set keepout [list [expr {$center_x - $half}] [expr {$center_y - $half}] \
  [expr {$center_x + $half}] [expr {$center_y + $half}]]
puts [format "macro_place: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] kx0 ky0 kx1 ky1

# block cells in the keep-out
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1

# Keep the column's logic out of the band west of it, in the south strip and the horizontal
# channel. The staging read and write logic spread there from the column and overflowed both
# at the column's edge. The blockages are soft, so repair buffers may still stand in them.
set column_x [expr {$core_x1 - $stage_width - $::env(TOP_COLUMN_GAP) - $stage_width}]
set band [expr {round($::env(TOP_SPILL_BAND) * $dbu)}]
set column_edge [expr {round($column_x * $dbu)}]
set south_top [expr {round($south_y * $dbu)}]
foreach {y0 y1} [list [$core yMin] $south_top [[[lindex $slices 3 1] getBBox] yMax] [[[lindex $slices 1 1] getBBox] yMin]] {
  set blockage [odb::dbBlockage_create $block [expr {$column_edge - $band}] $y0 $column_edge $y1]
  $blockage setSoft
  puts [format "macro_place: soft blockage %.3f %.3f %.3f %.3f" [expr {double($column_edge - $band) / $dbu}] \
    [expr {double($y0) / $dbu}] [expr {double($column_edge) / $dbu}] [expr {double($y1) / $dbu}]]
}

# Cut the rows out of the keep-out, so that no rail, tap or filler is drawn in it. The cut
# takes one row more above and below and a micron at each side, because a rail that touches
# the blockage is dropped and leaves the next row's cells cut off.
set margin_x [expr {round(1.0 * $dbu)}]
set margin_y [expr {round($row_height * $dbu)}]
set cut_x0 [expr {$kx0 - $margin_x}]
set cut_x1 [expr {$kx1 + $margin_x}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky0 - $margin_y || [$box yMin] >= $ky1 + $margin_y ||
      [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set site_width [$site getWidth]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set left [expr {($cut_x0 - $x0) / $site_width}]
  if {$left > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $left $site_width
  }
  set start [expr {$x0 + $site_width * int(ceil(double($cut_x1 - $x0) / $site_width))}]
  set right [expr {($x1 - $start) / $site_width}]
  if {$right > 0} {
    odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $right $site_width
  }
  incr cut
}
puts "macro_place: cut $cut rows at the keep-out"

# Block M1 to M6 over the channel cross and M7 over the whole square. The slices block M1 to
# M6 in their own notches.
set tech [[ord::get_db] getTech]
set arm [expr {round($channel / 2.0 * $dbu)}]
set center_x [expr {($kx0 + $kx1) / 2}]
set center_y [expr {($ky0 + $ky1) / 2}]
foreach layer {M1 M2 M3 M4 M5 M6} {
  set layer [$tech findLayer $layer]
  odb::dbObstruction_create $block $layer [expr {$center_x - $arm}] $ky0 [expr {$center_x + $arm}] $ky1
  odb::dbObstruction_create $block $layer $kx0 [expr {$center_y - $arm}] $kx1 [expr {$center_y + $arm}]
}
odb::dbObstruction_create $block [$tech findLayer M7] $kx0 $ky0 $kx1 $ky1
