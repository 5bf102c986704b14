# Top repair after the clock tree

source [file join [file dirname [info script]] ../common/clock_tree.tcl]

# Hang each SRAM's clock gate on the ungated clk leaf whose buffer stands nearest the gate, so
# that the SRAM keeps about the latency of the leaf's registers plus the gate's own delay.
set leaves [ungated_leaves clk]
foreach pin $::sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  dict for {net place} $leaves {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf $net
    }
  }
  $pin connect $leaf
  puts [format "post_cts: %s/CLK on %s, %.1f um from its buffer" [[$pin getInst] getName] [$leaf getName] \
    [expr {$best / 1000.0}]]
}

# Port budgets count from the mean clock arrival once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# bring the macros' clock pins back to their registers' arrival
lift_macro_gates $::sram_clock_pins

# repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
