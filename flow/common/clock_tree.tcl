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

# Timing pin of a database pin, whose name already holds escaped brackets
proc timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no timing pin $name"
  }
  return $pin
}

# Rising clk arrival at a pin at the slow corner, midway between early and late, or "" when it
# has none.
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  set at [string first "(clk ^) " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 8}] end] "%s %f:%f" edge early late] != 3} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Net that drives the buffer or inverter which drives NET, or NULL at the root or a gate.
proc parent_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return "NULL"
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getBTerms] eq ""} {
        return [$input getNet]
      }
    }
  }
  return "NULL"
}

# Move each macro clock gate up its leaf's branch until the macro's clock pin arrives no later
# than the leaf's registers. The gate adds 40 to 70 ps at the slow corner, which would otherwise
# make the macros the latest sinks of the level, and the view of a slice would then pull the
# top's whole tree late with them.
proc lift_macro_gates {pins} {
  foreach pin $pins {
    set gate [$pin getInst]
    set gate_name [$gate getName]
    set macro_pin ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set macro_pin [timing_pin $iterm]
      }
    }
    set leaf [$pin getNet]
    set register ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set register [timing_pin $iterm]
        break
      }
    }
    set target [clock_arrival $register]
    set arrival [clock_arrival $macro_pin]
    set gate_delay [expr {$arrival - [clock_arrival [timing_pin $pin]]}]
    set net $leaf
    set level 0
    while {$arrival > $target} {
      set parent [parent_clock_net $net]
      if {$parent eq "NULL"} {
        break
      }
      set probe ""
      foreach iterm [$parent getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          set probe [timing_pin $iterm]
          break
        }
      }
      set lifted [expr {[clock_arrival $probe] + $gate_delay}]
      if {abs($lifted - $target) >= abs($arrival - $target)} {
        break
      }
      set net $parent
      set arrival $lifted
      incr level
    }
    if {$net ne $leaf} {
      $pin disconnect
      $pin connect $net
      estimate_parasitics -placement
    }
    puts [format "lift_macro_gates: %s/CLK %d levels up on %s, macro clock %.1f ps against %.1f ps at %s" \
      $gate_name $level [$net getName] [clock_arrival $macro_pin] $target [get_full_name $register]]
  }
}
