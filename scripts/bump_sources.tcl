# Bump feed points for sign-off

# Bumps stand on a 50 um grid from (25, 25) over the whole outline, VDD where the row and
# column numbers add up even. The mesh puts a VDD strap 3 um west of each bump column and a VSS
# strap 2 um east of it, and repeats the pair every 10 um. Each bump feeds every M9 strap of its
# net whose centre lies under its 16 um pad, at three points along the strap.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

set points(VDD) {}
set points(VSS) {}
for {set column 0} {25.0 + 50 * $column < $width} {incr column} {
  for {set row 0} {25.0 + 50 * $row < $height} {incr row} {
    set x [expr {25.0 + 50 * $column}]
    set y [expr {25.0 + 50 * $row}]
    if {($row + $column) % 2 == 0} {
      set net VDD
      set first [expr {$x - 3}]
    } else {
      set net VSS
      set first [expr {$x + 2}]
    }
    foreach step {-10 0 10} {
      set strap [expr {$first + $step}]
      if {abs($strap - $x) > 8.0 || $strap < 1.0 || $strap > $width - 1.0} {
        continue
      }
      foreach offset {-6 0 6} {
        lappend points($net) [format {["M9", %.1f, %.1f]} $strap [expr {$y + $offset}]]
      }
    }
  }
}

puts "# [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points for a die of $width x $height um"
foreach net {VDD VSS} {
  puts "sources.$net = \["
  foreach point $points($net) {
    puts "  $point,"
  }
  puts "\]"
}
