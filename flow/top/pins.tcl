# Top pin sides

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Edge spans follow the placed slices and staging macros.
set slice_x0 $die_width
set slice_x1 0.0
set stage_x0 $die_width
set stage_x1 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  if {$master eq "pmsc_slice"} {
    set slice_x0 [expr {min($slice_x0, $x0)}]
    set slice_x1 [expr {max($slice_x1, $x1)}]
  } elseif {$master eq "fakeram_256x128"} {
    set stage_x0 [expr {min($stage_x0, $x0)}]
    set stage_x1 [expr {max($stage_x1, $x1)}]
  }
}
set middle [expr {($slice_x0 + $slice_x1) / 2.0}]

proc edge {side from to} {
  format "%s:%.3f-%.3f" $side $from $to
}

# collect ports by pattern
proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# North: fabric port to the west, clock and reset in the middle, ingress to the east near the
# mode table. The ingress pins start 70 um east of the middle, because their logic otherwise
# packs into the north strip just east of the keep-out, where the north channel ends, and
# overflowed global and detailed routing there.
set_io_pin_constraint -region [edge top 5 [expr {$middle - 30}]] \
  -pin_names [ports hclk hresetn ahb_*]
set_io_pin_constraint -region [edge top [expr {$middle - 10}] [expr {$middle + 10}]] \
  -pin_names [ports clk rst_n]
set_io_pin_constraint -region [edge top [expr {$middle + 70}] [expr {$die_width - 5}]] \
  -pin_names [ports req_*]

# South: each row of slices sends its commands down under its own half, the west slices
# (0 and 2) under the west half and the east ones under the east half. Swap data leaves under
# the column, where the staging logic is, so that it does not cross the south strip below
# slice 3, which overflowed when it did.
set west_commands {}
set east_commands {}
foreach kind {fast slow} {
  foreach k {0 2} {
    lappend west_commands cmd_${kind}_valid\[$k\] cmd_${kind}_credit\[$k\]
    for {set bit [expr {56 * $k}]} {$bit < 56 * $k + 56} {incr bit} {
      lappend west_commands cmd_${kind}_data\[$bit\]
    }
  }
  foreach k {1 3} {
    lappend east_commands cmd_${kind}_valid\[$k\] cmd_${kind}_credit\[$k\]
    for {set bit [expr {56 * $k}]} {$bit < 56 * $k + 56} {incr bit} {
      lappend east_commands cmd_${kind}_data\[$bit\]
    }
  }
}
set_io_pin_constraint -region [edge bottom [expr {$slice_x0 + 2}] [expr {$middle - 2}]] \
  -pin_names $west_commands
set_io_pin_constraint -region [edge bottom [expr {$middle + 2}] [expr {$slice_x1 - 12}]] \
  -pin_names $east_commands
set_io_pin_constraint -region [edge bottom [expr {$slice_x1 - 10}] [expr {$die_width - 2}]] \
  -pin_names [ports swap_*]

# West: JTAG near the TAP in the north strip, scan in at the north-west and out at the
# south-west, the test controls between them
set_io_pin_constraint -region [edge left [expr {$die_height - 30}] [expr {$die_height - 5}]] \
  -pin_names [ports tck trst_n tms tdi tdo]
set_io_pin_constraint -region [edge left [expr {$die_height - 60}] [expr {$die_height - 32}]] \
  -pin_names [ports scan_in*]
set_io_pin_constraint -region [edge left [expr {$die_height / 2 - 10}] [expr {$die_height / 2 + 10}]] \
  -pin_names [ports test_mode scan_en]
set_io_pin_constraint -region [edge left 5 30] \
  -pin_names [ports scan_out*]
