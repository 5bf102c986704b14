# Slice core size

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# sum the cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is sized for the routed cell area, which grows by scan, the clock tree and repair.
set final_area [expr {$cell_area * $::env(SLICE_GROWTH)}]
set margin 1.08
set notch_in_core [expr {pow($::env(SLICE_NOTCH) - $margin, 2)}]
set core_area [expr {($final_area + $macro_area) / $::env(SLICE_UTILIZATION) + $notch_in_core}]

# snap to sites and rows
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {sqrt($core_area * 1.5)}]

# Sites are kept at 12 modulo 16 and rows at 4 modulo 8. The M5 tracks then lie symmetric across
# the die's width, with an even count of steps between the outer ones, and the M4 tracks across its
# height, so mirrored copies keep their pins on track.
set sites [expr {16 * int(ceil(($core_width / $site_width - 12) / 16.0)) + 12}]
set core_width [expr {$sites * $site_width}]

# Take the row count nearest the area left for the width, not the next one up, because eight rows
# are 2.16 um and rounding up would push the outline past its goal.
set rows [expr {8 * int(round(($core_area / $core_width / $row_height - 4) / 8.0)) + 4}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "core_size: cells %.1f um2, grown %.1f um2, macros %.1f um2" $cell_area $final_area $macro_area]
puts [format "core_size: die %.3f x %.3f um, core %d sites x %d rows" $die_width $die_height $sites $rows]
