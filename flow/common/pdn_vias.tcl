# Macro supply vias

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]

# pdngen can fill the whole crossing of an M5 strap and a macro's M4 bar with via metal, so the
# via has M4 of the bar's height (96 nm, four minimum widths, which M4.W.3 forbids). The macros
# carry no layout in the GDS, so that M4 stands alone there. Each such via is redrawn with M4
# three minimum widths high, centred in its bar. A via whose M4 is an odd number of minimum
# widths high and lies inside its bar is kept as drawn. Any via that comes closer to a bar end
# than the M4 end spacing is dropped, because the macro's signal pins lie 24 nm past the bar
# ends on its pin edge.
set min_width [$m4 getWidth]
set via_height [expr {3 * $min_width}]
set end_space [expr {round(0.040 * $dbu)}]

# collect the M4 supply bars of the macros
set bars {}
set skipped {}
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "M4"} {
        continue
      }
      set name [format "%s/%s at %.3f" [$inst getName] [[$iterm getMTerm] getName] \
        [expr {double([$rect yMin]) / $dbu}]]
      lappend bars [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $name [$inst getName]]
      incr count
    }
  }
  if {$count == 0} {
    lappend skipped "[$inst getName] ([$master getName])"
  } else {
    dict set macros [$inst getName] [$master getName]
  }
}
foreach item $skipped {
  puts "pdn_vias: $item has no M4 supply bar, skipped"
}
if {[llength $bars] == 0} {
  error "pdn_vias: no M4 supply bar found on a macro"
}

proc find_bar {bars x y} {
  foreach bar $bars {
    lassign $bar x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $bar
    }
  }
  return {}
}

# Make one block via per strap width and row of cuts, reused by every bar.
proc bar_via {width cuts} {
  upvar block block m4 m4 v4 v4 m5 m5 via_height via_height
  set cut_length [expr {[lindex $cuts 0 1] - [lindex $cuts 0 0]}]
  set name [format "bar_via45_%dx%d_cut%d" $width $via_height $cut_length]
  if {[llength $cuts] > 1} {
    append name "x[llength $cuts]"
  }
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set half_width [expr {$width / 2}]
  set half_height [expr {$via_height / 2}]
  odb::dbBox_create $via $m4 -$half_width -$half_height $half_width $half_height
  foreach cut $cuts {
    lassign $cut x0 x1 cut_height
    set half_cut [expr {$cut_height / 2}]
    odb::dbBox_create $via $v4 $x0 -$half_cut $x1 $half_cut
  }
  odb::dbBox_create $via $m5 -$half_width -$half_height $half_width $half_height
  return $via
}

# find the vias from M4 to M5 that stand on a bar
set found {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
        continue
      }
      lassign [$box getViaXY] x y
      set bar [find_bar $bars $x $y]
      if {$bar ne {}} {
        lappend found [list $swire $box $via $x $y $bar]
      }
    }
  }
}

# keep, redraw or drop each of them
set kept 0
set redrawn 0
set dropped 0
set served [dict create]
set tally [dict create]
foreach item $found {
  lassign $item swire box via x y bar
  lassign $bar bar_x0 bar_y0 bar_x1 bar_y1 bar_name inst_name
  set metal {}
  set cuts {}
  foreach via_box [$via getBoxes] {
    set layer [[$via_box getTechLayer] getName]
    if {$layer eq "M4"} {
      set metal [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
    } elseif {$layer eq "V4"} {
      lappend cuts [list [$via_box xMin] [$via_box xMax] [$via_box yMin] [$via_box yMax]]
    }
  }
  lassign $metal metal_x0 metal_y0 metal_x1 metal_y1

  # drop a via near a bar end
  if {$metal_x0 - $bar_x0 < $end_space || $bar_x1 - $metal_x1 < $end_space} {
    odb::dbSBox_destroy $box
    dict incr tally "$inst_name dropped"
    incr dropped
    continue
  }

  # keep a via whose M4 is legal on its own
  set widths [expr {($metal_y1 - $metal_y0) / $min_width}]
  if {($metal_y1 - $metal_y0) % $min_width == 0 && $widths % 2 == 1 \
    && $metal_y0 >= $bar_y0 && $metal_y1 <= $bar_y1} {
    dict incr served $bar_name
    dict incr tally "$inst_name kept"
    incr kept
    continue
  }

  # Redraw the others with their lowest row of cuts, because 72 nm of M4 holds only one row.
  set row_y0 [lindex [lsort -integer -index 2 $cuts] 0 2]
  set row {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1 y0 y1
    if {$y0 == $row_y0} {
      lappend row [list $x0 $x1 [expr {$y1 - $y0}]]
    }
  }
  set type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  set new_via [bar_via [expr {$metal_x1 - $metal_x0}] $row]
  odb::dbSBox_create $swire $new_via $x [expr {($bar_y0 + $bar_y1) / 2}] $type
  dict incr served $bar_name
  dict incr tally "$inst_name redrawn"
  incr redrawn
}

# report each macro
foreach inst_name [lsort [dict keys $macros]] {
  set count 0
  foreach bar $bars {
    if {[lindex $bar 5] eq $inst_name} {
      incr count
    }
  }
  set line "pdn_vias: $inst_name ([dict get $macros $inst_name]): $count bars"
  foreach action {kept redrawn dropped} {
    set number 0
    if {[dict exists $tally "$inst_name $action"]} {
      set number [dict get $tally "$inst_name $action"]
    }
    append line ", $number $action"
  }
  puts $line
}

# Every bar must keep at least one via.
set bare {}
foreach bar $bars {
  set name [lindex $bar 4]
  if {![dict exists $served $name]} {
    lappend bare $name
  }
}
puts "pdn_vias: [llength $bars] bars, $kept vias kept, $redrawn redrawn, $dropped dropped near bar ends"
if {[llength $bare] > 0} {
  error "pdn_vias: [llength $bare] supply bars of macros keep no via, first [lindex $bare 0]"
}
