# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

# gate mix of a group: name, master, count
set gate_mix {
  inv   INVx1_ASAP7_75t_R   2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x2_ASAP7_75t_R  1
  buf   BUFx2_ASAP7_75t_R   2
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set flops_per_group 2

# Sample the rows about every micron, outside hard blockages and blocks. Every sample must
# end within the pitch of a group, so that any cell placed later lies near a spare.
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [[$blockage getBBox] getBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc spare_blocked {x y} {
  foreach box $::spare_blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
set ::spare_blocked $blocked

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [expr {[$box yMax] - [$box yMin]}]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [lindex $rows 0 3]
set levels {}
foreach row $rows {
  set y [lindex $row 0]
  if {![llength $levels] || $y - [lindex $levels end] >= $dbu} {
    lappend levels $y
  }
}
set samples {}
foreach row $rows {
  lassign $row y x0 x1
  if {[lsearch -sorted -integer $levels $y] < 0} {
    continue
  }
  for {set x [expr {$x0 + $dbu / 2}]} {$x < $x1} {incr x $dbu} {
    if {![spare_blocked $x $y]} {
      lappend samples [list $x $y]
    }
  }
}
if {![llength $samples]} {
  utl::error FLW 930 "spares: no row area to sample"
}

# Start from a lattice of rows a pitch apart, with points two pitches apart along a row and
# shifted by a pitch on alternate rows, so that every point of the plane is within one pitch
# (Manhattan) of a lattice point, and move each point to the nearest sample within a pitch.
set core [$block getCoreArea]
set groups {}
for {set j 0} {[$core yMin] + $j * $pitch <= [$core yMax]} {incr j} {
  for {set i [expr {$j % 2}]} {[$core xMin] + $i * $pitch <= [$core xMax]} {incr i 2} {
    set px [expr {[$core xMin] + $i * $pitch}]
    set py [expr {[$core yMin] + $j * $pitch}]
    set best ""
    set best_distance $pitch
    foreach sample $samples {
      lassign $sample x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance <= $best_distance} {
        set best $sample
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend groups $best
    }
  }
}
set lattice_groups [llength $groups]

# cover the samples the lattice left out
set distances {}
foreach sample $samples {
  lassign $sample x y
  set nearest ""
  foreach group $groups {
    set distance [expr {abs($x - [lindex $group 0]) + abs($y - [lindex $group 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  lappend distances $nearest
}
for {set index 0} {$index < [llength $samples]} {incr index} {
  if {[lindex $distances $index] <= $pitch} {
    continue
  }

  # Put the new group up to a pitch above the uncovered sample, on the sample nearest that
  # point that still covers it, because the samples below are covered already.
  lassign [lindex $samples $index] ux uy
  set target_y [expr {$uy + $pitch}]
  set group ""
  set best_distance ""
  foreach sample $samples {
    lassign $sample x y
    if {abs($x - $ux) + abs($y - $uy) > $pitch} {
      continue
    }
    set distance [expr {abs($x - $ux) + abs($y - $target_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set group $sample
      set best_distance $distance
    }
  }
  lappend groups $group
  lassign $group gx gy
  for {set other 0} {$other < [llength $samples]} {incr other} {
    lassign [lindex $samples $other] x y
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$distance < [lindex $distances $other]} {
      lset distances $other $distance
    }
  }
}

# Give the groups nearest the named logic extra flops on a second clock.
set extra_groups {}
if {[info exists ::env(SPARE_EXTRA_CLOCK)] && $::env(SPARE_EXTRA_CLOCK) ne ""} {
  set sum_x 0
  set sum_y 0
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$::env(SPARE_EXTRA_NEAR).*" [$inst getName]]} {
      set box [$inst getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      incr members
    }
  }
  if {!$members} {
    utl::error FLW 931 "spares: no instance under $::env(SPARE_EXTRA_NEAR)"
  }
  set center_x [expr {$sum_x / $members}]
  set center_y [expr {$sum_y / $members}]
  set ranked {}
  set index 0
  foreach group $groups {
    lappend ranked [list $index [expr {abs([lindex $group 0] - $center_x) + abs([lindex $group 1] - $center_y)}]]
    incr index
  }
  foreach entry [lrange [lsort -integer -index 1 $ranked] 0 [expr {$::env(SPARE_EXTRA_GROUPS) - 1}]] {
    lappend extra_groups [lindex $entry 0]
  }
  puts [format "spares: %s spare flops near %s at (%.1f, %.1f), %d instances" $::env(SPARE_EXTRA_CLOCK) \
    $::env(SPARE_EXTRA_NEAR) [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}] $members]
}

# Create a group's cells side by side from its sample, about three microns a row. The
# legalizer moves them to free sites; they are held there from the clock tree on.
proc place_spare {inst} {
  global spare_cursor_x spare_cursor_y spare_start_x spare_row_height
  $inst setLocation $spare_cursor_x $spare_cursor_y
  $inst setPlacementStatus PLACED
  incr spare_cursor_x [[$inst getMaster] getWidth]
  if {$spare_cursor_x - $spare_start_x > 3000} {
    set spare_cursor_x $spare_start_x
    incr spare_cursor_y $spare_row_height
  }
}

set manifest [open $::env(RESULTS_DIR)/3_3_spares.txt w]
set ::spare_row_height $row_height
set created 0
set index 0
foreach group $groups {
  lassign $group gx gy
  set prefix [format "spare_g%03d" $index]
  set ::spare_start_x [expr {$gx - 1500}]
  set ::spare_cursor_x $::spare_start_x
  set ::spare_cursor_y $gy
  set low [odb::dbNet_create $block "${prefix}_lo"]

  # tie cell
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  [$tie findITerm L] connect $low
  place_spare $tie
  $tie setDoNotTouch 1
  puts $manifest "[$tie getName] [$tie_master getName] tie"

  # gates, inputs tied and outputs open
  foreach {type master_name count} $gate_mix {
    set master [$db findMaster $master_name]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "${prefix}_${type}_$k"]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }
      place_spare $inst
      $inst setDoNotTouch 1
      puts $manifest "[$inst getName] $master_name $type"
      incr created
    }
  }

  # Clock the flops from the root net, which the tree builder splits into ungated leaves.
  # D, SI and SE are tied low, so a spare flop captures 0 in every mode.
  set flop_clocks [lrepeat $flops_per_group $::env(SPARE_CLOCK)]
  if {[lsearch -exact $extra_groups $index] >= 0} {
    lappend flop_clocks {*}[lrepeat $::env(SPARE_EXTRA_FLOPS) $::env(SPARE_EXTRA_CLOCK)]
  }
  set numbers [dict create]
  foreach clock $flop_clocks {
    dict incr numbers $clock
    set k [expr {[dict get $numbers $clock] - 1}]
    set inst [odb::dbInst_create $block $flop_master "${prefix}_dff_${clock}_$k"]
    foreach pin {D SI SE} {
      [$inst findITerm $pin] connect $low
    }
    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    place_spare $inst
    puts $manifest "[$inst getName] [$flop_master getName] dff $clock"
    incr created
  }
  $low setDoNotTouch 1
  incr index
}
close $manifest

# join the spares to the supplies
global_connect

puts [format "spares: %d groups (%d on the %.1f um lattice), %d spare cells" [llength $groups] \
  $lattice_groups [expr {double($pitch) / $dbu}] $created]
