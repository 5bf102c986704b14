# Top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Follow a clock net back through buffers and inverters to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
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

# ASAP7's scan flops have only QN, like the DFFHQN flops that synthesis maps to, so the stored
# polarity stays. Each flop is rebuilt under its own name, because swapMaster needs equal pins.
# Until the chains are stitched, SI reads the D net, which leaves the function as it is in shift
# too. The TAP's flops on tck stay off the chains and are not swapped.
set swapped [dict create clk 0 hclk 0]
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk hclk}} {
    lappend skipped "[$inst getName] ($clock)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "scan_swap: no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  dict set nets SE $scan_enable
  dict set nets SI [dict get $nets D]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  dict incr swapped $clock
}

# list what is left unswapped
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
puts "scan_swap: [dict get $swapped clk] flops on clk and [dict get $swapped hclk] on hclk swapped"
puts "scan_swap: [llength $left] other sequential cells, [llength $skipped] of them plain flops off clk and hclk"
foreach line [lrange $left 0 9] {
  puts "scan_swap:   $line"
}
