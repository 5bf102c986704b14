# Top repair after the clock tree

# Follow a clock net back through the tree's buffers and inverters to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Hang each SRAM on the clk leaf whose buffer stands nearest its clock pin, so that the pin
# adds little wire behind that buffer and keeps about the latency of the leaf's registers.
set block [ord::get_db_block]
set leaves {}
set sram_leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net] || [clock_root $net] ne "clk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict set leaves $net [list $x $y]
    }
  }
}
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
  puts [format "post_cts: %s/clk on %s, %.1f um from its buffer" [[$pin getInst] getName] [$leaf getName] \
    [expr {$best / 1000.0}]]
  lappend sram_leaves $leaf
}

# An SRAM clock pin loads its leaf with about 25 fF, as much as some 80 flops, and the leaf buffer
# was sized without it. Such leaves reached 85 ps of slew at the slow corner and 60.4 ps at the
# typical one, where the limit is 60 ps, so their buffers take the x16 size of their own Vt.
foreach leaf [lsort -unique $sram_leaves] {
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set old [[$driver getMaster] getName]
    if {![regsub {^BUFx[0-9]+f?_} $old BUFx16f_ new]} {
      error "post_cts: leaf driver [$driver getName] is a $old, not a buffer"
    }
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL"} {
      error "post_cts: no master $new"
    }
    $driver swapMaster $master
    puts "post_cts: [$driver getName] $old -> $new on [$leaf getName]"
  }
}

# Port budgets count from the mean clock arrival once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
