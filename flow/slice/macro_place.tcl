# Way macro placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# find the way macros by master
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend ways $inst
  }
}
set ways [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ways]
if {[llength $ways] != 4} {
  utl::error FLW 902 "macro_place: [llength $ways] way macros, expected 4"
}
set master [[lindex $ways 0] getMaster]

# The pins are small squares on M4 at the macro's edge, reached along the M4 tracks only, so the
# macros stand at the lowest height above the core's edge that puts the pins on those tracks.
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    break
  }
}
set track_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_pitch
set y [$core yMin]
while {($y + $pin_y - $track_origin) % $track_pitch} {
  incr y
}

# The macros stand on the south edge in a row that ends at the notch. Their pins are all on
# one edge, so they face each other in pairs across a channel that holds the compare logic
# and the hold buffers, and the other two edges stand back to back.
set macro_width [$master getWidth]
set channel [expr {int(round($::env(SLICE_WAY_CHANNEL) * $dbu / $site_width)) * $site_width}]
set notch_x [expr {[[$block getDieArea] xMax] - int(round($::env(SLICE_NOTCH) * $dbu))}]
set right [expr {[$core xMin] + ($notch_x - [$core xMin]) / $site_width * $site_width}]
set x3 [expr {$right - $macro_width}]
set x2 [expr {$x3 - $channel - $macro_width}]
set x1 [expr {$x2 - $macro_width}]
set x0 [expr {$x1 - $channel - $macro_width}]

# place them, fixed for the placer
foreach inst $ways x [list $x0 $x1 $x2 $x3] orient {MY R0 MY R0} {
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "macro_place: [$inst getName] $orient at $location"
}
