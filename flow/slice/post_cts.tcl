# Slice repair after the clock tree

# Hang each way macro's clock gate on the ungated leaf nearest its clock pin, one gate to a leaf,
# so that the macro keeps about the latency of the registers plus the gate's own delay.
set taken {}
set leaves [ungated_leaves clk]
foreach pin $::way_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  dict for {net place} $leaves {
    if {[$net getName] in $taken} {
      continue
    }
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf $net
    }
  }
  $pin connect $leaf
  lappend taken [$leaf getName]
  puts [format "post_cts: %s/CLK on %s, %.1f um from its buffer" [[$pin getInst] getName] [$leaf getName] \
    [expr {$best / 1000.0}]]
}

# Port budgets count from the mean clock arrival once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# bring the macros' clock pins back to their registers' arrival
lift_macro_gates $::way_clock_pins

# repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
