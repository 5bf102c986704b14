# Clock tree helpers for the hooks

# Follow a clock net back through the tree's buffers and inverters to its port. A net behind a
# clock gate returns "gated".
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
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return "gated"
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

# Find the clock gate that drives a macro's clock pin, or fail.
proc macro_clock_gate {macro} {
  set net [[$macro findITerm clk] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
        return $driver
      }
    }
  }
  error "no clock gate drives [$macro getName]/clk"
}

# Take each macro's clock gate off the tree and size it for the macro's clock pin. The tree
# builder would give the macros a short branch of their own, well ahead of the registers, so
# the gates are hung on a register leaf after the tree is built.
proc take_macro_gates {masters gate_master} {
  set pins {}
  set master [[ord::get_db] findMaster $gate_master]
  if {$master eq "NULL"} {
    error "no master $gate_master"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set gate [macro_clock_gate $inst]
    $gate swapMaster $master
    set pin [$gate findITerm CLK]
    lappend pins $pin
    $pin disconnect
  }
  return $pins
}

# Leaf nets of the ungated tree of a clock, with the place of each leaf's driver.
proc ungated_leaves {clock} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $net] || [clock_root $net] ne $clock} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        dict set leaves $net [list $x $y]
      }
    }
  }
  return $leaves
}
