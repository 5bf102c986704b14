# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ASAP7's scan flops have only QN, like the DFFHQN flops that synthesis maps to, so the stored
# polarity stays. Each flop is rebuilt under its own name, because swapMaster needs equal pins.
# Until the chains are stitched, SI reads the D net, which leaves the function as it is in shift too.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "scan_swap: no scan twin for $master_name"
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
  incr swapped
}

# list what is left unswapped
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
puts "scan_swap: $swapped flops swapped, [llength $left] other sequential cells"
foreach line [lrange $left 0 19] {
  puts "scan_swap:   $line"
}
