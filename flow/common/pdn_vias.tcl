# Way macro supply vias

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]

# pdngen fills the whole crossing of an M5 strap and a macro's M4 bar with via metal, so every
# via on a bar has M4 of the bar's height (96 nm, four minimum widths, which M4.W.3 forbids).
# The macros carry no layout in the GDS, so that M4 stands alone there. Each via is redrawn with
# M4 three minimum widths high, centred in its bar, and a via that comes closer to a bar end
# than the M4 end spacing is dropped, because the macro's signal pins lie 24 nm past the bar
# ends on its pin edge.
set via_height [expr {3 * [$m4 getWidth]}]
set end_space [expr {round(0.040 * $dbu)}]

# collect the M4 supply bars of the macros
set bars {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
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
      lappend bars [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $name]
    }
  }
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

# Make one block via per strap width and cut length, reused by every bar.
proc bar_via {width cut_length cut_height} {
  upvar block block m4 m4 v4 v4 m5 m5 via_height via_height
  set name [format "bar_via45_%dx%d_cut%d" $width $via_height $cut_length]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set half_width [expr {$width / 2}]
  set half_height [expr {$via_height / 2}]
  set half_length [expr {$cut_length / 2}]
  set half_cut [expr {$cut_height / 2}]
  odb::dbBox_create $via $m4 -$half_width -$half_height $half_width $half_height
  odb::dbBox_create $via $v4 -$half_length -$half_cut $half_length $half_cut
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

# redraw or drop each of them
set redrawn 0
set dropped 0
set served [dict create]
foreach item $found {
  lassign $item swire box via x y bar
  lassign $bar bar_x0 bar_y0 bar_x1 bar_y1 bar_name
  set cut {}
  foreach via_box [$via getBoxes] {
    set layer [[$via_box getTechLayer] getName]
    if {$layer eq "M4"} {
      set metal_x0 [expr {$x + [$via_box xMin]}]
      set metal_x1 [expr {$x + [$via_box xMax]}]
    } elseif {$layer eq "V4" && $cut eq {}} {
      set cut [list [expr {[$via_box xMax] - [$via_box xMin]}] [expr {[$via_box yMax] - [$via_box yMin]}]]
    }
  }
  set type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  if {$metal_x0 - $bar_x0 < $end_space || $bar_x1 - $metal_x1 < $end_space} {
    incr dropped
    continue
  }
  lassign $cut cut_length cut_height
  set new_via [bar_via [expr {$metal_x1 - $metal_x0}] $cut_length $cut_height]
  odb::dbSBox_create $swire $new_via $x [expr {($bar_y0 + $bar_y1) / 2}] $type
  dict incr served $bar_name
  incr redrawn
}

# Every bar must keep at least one via.
set bare {}
foreach bar $bars {
  set name [lindex $bar 4]
  if {![dict exists $served $name]} {
    lappend bare $name
  }
}
puts "pdn_vias: [llength $bars] bars, $redrawn vias redrawn, $dropped dropped near bar ends"
if {[llength $bare] > 0} {
  error "pdn_vias: [llength $bare] supply bars of macros keep no via, first [lindex $bare 0]"
}
