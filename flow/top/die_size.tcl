# Top die size

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# sum the top's own cells and SRAMs, and find the slice size
set cell_area 0.0
set sram_area 0.0
set slices 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master getName] eq "pmsc_slice"} {
    set slice_width $width
    set slice_height $height
    incr slices
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $width * $height}]
    set sram($master) [list $width $height]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {$slices != 4} {
  error "die_size: found $slices slices, expected 4"
}

# The column holds the two staging macros side by side with the logic gap between their pin
# edges, and the mode table above them.
set staging_width 0.0
set table_width 0.0
foreach {master size} [array get sram] {
  if {[string match fakeram_256x128 [$master getName]]} {
    set staging_width [lindex $size 0]
  } else {
    set table_width [lindex $size 0]
  }
}
# Half a micron more lets place_macro move the slices onto the tracks.
set column [expr {max(2 * $staging_width, $table_width) + $::env(TOP_COLUMN_GAP) + 0.5}]

# snap to sites and rows
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The strips are set by routing, not by area. Every horizontal wire of the top runs in them,
# because the slices block M1 to M6, M7 runs vertical and the keep-out closes the middle
# channel, so thinner strips overflow.
set channel $::env(TOP_CHANNEL)
set cluster_width [expr {2 * $slice_width + $channel}]
set cluster_height [expr {2 * $slice_height + $channel}]
set north [expr {$row_height * ceil($::env(TOP_NORTH_STRIP) / $row_height - 0.01)}]
set south [expr {$row_height * ceil($::env(TOP_SOUTH_STRIP) / $row_height - 0.01)}]
set core_width [expr {$site_width * ceil(($cluster_width + $column) / $site_width)}]
set core_height [expr {$row_height * ceil(($cluster_height + $north + $south) / $row_height - 0.01)}]

# Keep a margin of four rows for the pins and the die edge.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

# Utilization counts cells and SRAMs over the core less the slices and the keep-out's cross,
# since the notches lie inside the slices.
set keepout $::env(TOP_KEEPOUT)
set cross [expr {2 * $keepout * $channel - $channel * $channel}]
set region [expr {$core_width * $core_height - 4 * $slice_width * $slice_height - $cross}]
set final_area [expr {$cell_area * $::env(TOP_GROWTH)}]
set planned [expr {($final_area + $sram_area) / $region}]

puts [format "die_size: cells %.1f um2, grown %.1f um2, SRAMs %.1f um2, slice %.3f x %.3f um" \
  $cell_area $final_area $sram_area $slice_width $slice_height]
puts [format "die_size: column %.2f um, north strip %.2f um, south strip %.2f um" $column $north $south]
puts [format "die_size: die %.3f x %.3f um (%.2f), planned utilization %.1f%%" $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {100 * $planned}]]
