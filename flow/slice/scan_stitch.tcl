# Scan chain stitching

set block [ord::get_db_block]
set chains 8

# collect the scan flops at their global placement
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 903 "scan_stitch: only $count scan flops"
}

# Remove a tie or buffer that drives nothing any more, and what fed it alone.
proc remove_unloaded {block net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $block $input
  }
}

# Put a buffer between a scan port and the chain, placed under its pin, as the other ports have.
set buffer_master [[ord::get_db] findMaster $::env(SLICE_SCAN_BUFFER)]
proc buffer_port {block master bterm input output} {
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [expr {[[$block getCoreArea] yMax] - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
}

# Cut the die into eight bands of equal flop count from west to east. Chain i runs down the
# western half of band i and back up its eastern half, between pins at the top of the band.
set flops [lsort -integer -index 1 $flops]
set lengths {}
for {set i 0} {$i < $chains} {incr i} {
  set band [lrange $flops [expr {$i * $count / $chains}] [expr {($i + 1) * $count / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set chain [concat \
    [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -increasing -index 2 [lrange $band $half end]]]
  set chain [lmap flop $chain {lindex $flop 0}]

  # A chain must not end on the first stage of a synchronizer.
  set last [expr {[llength $chain] - 1}]
  if {[string match *sync* [[lindex $chain $last] getName]]} {
    set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
  }

  # link scan_in, the flops and scan_out
  set scan_input_port [$block findBTerm "scan_in\[$i\]"]
  set previous [odb::dbNet_create $block "scan_in_${i}_buffered"]
  buffer_port $block $buffer_master $scan_input_port [$scan_input_port getNet] $previous
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_link_[$inst getName]"]
    }
    set previous [$output getNet]
  }
  set scan_output [$block findBTerm "scan_out\[$i\]"]
  set tied [$scan_output getNet]
  $scan_output disconnect
  remove_unloaded $block $tied
  set output_net [odb::dbNet_create $block "scan_out_${i}_buffered"]
  $scan_output connect $output_net
  buffer_port $block $buffer_master $scan_output $previous $output_net
  lappend lengths [llength $chain]
}

# join the new buffers to the supplies
global_connect

puts "scan_stitch: $count flops in $chains chains of [join $lengths { }]"
