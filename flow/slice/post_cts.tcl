# Slice repair after the clock tree

# Hang each way macro on the leaf net of the register nearest its clock pin, one macro to a
# leaf. Two facing macros on one leaf put 50 fF of clock pins on it, which broke the clock slew
# limit at the typical corner.
set block [ord::get_db_block]
set taken {}
foreach pin $::way_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$clock_pin getNet] getName] in $taken} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf [$clock_pin getNet]
    }
  }
  $pin connect $leaf
  lappend taken [$leaf getName]
  puts "post_cts: [[$pin getInst] getName]/clk on [$leaf getName]"
}

# Port budgets count from the mean clock arrival once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
