# Top scan chain stitching

set block [ord::get_db_block]
set chains 8
set slice_order {u_slice0 u_slice1 u_slice3 u_slice2}
set latch_master [[ord::get_db] findMaster $::env(TOP_LOCKUP_LATCH)]
set link_buffer_master [[ord::get_db] findMaster $::env(TOP_LINK_BUFFER)]
set clock_nets [dict create]
foreach clock {clk hclk} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}

# collect the scan flops with their clocks at their global placement
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set clock ""
  dict for {name clock_net} $clock_nets {
    if {$net eq $clock_net} {
      set clock $name
    }
  }
  if {$clock eq ""} {
    utl::error FLW 912 "scan_stitch: [$inst getName] is clocked by [$net getName], not by a clock port"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [$box xCenter] [$box yCenter] $clock]
}
set count [llength $flops]

# Order flops from a start point, each time to the nearest one left.
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign $flop -> x y
  }
  return $order
}

# Order a segment's flops, those on hclk first, and keep a synchronizer's first stage away
# from the end of each clock's run, since a run's last flop drives a latch, a slice or a port.
proc segment_order {flops x y} {
  set order {}
  foreach clock {hclk clk} {
    set group [nearest_order [lsearch -all -inline -index 3 $flops $clock] $x $y]
    set last [expr {[llength $group] - 1}]
    if {$last > 0 && [regexp {\.stage1(\[|\$)} [[lindex $group $last 0] getName]]} {
      set group [lreplace $group $last-1 $last [lindex $group $last] [lindex $group $last-1]]
    }
    if {[llength $group]} {
      lassign [lindex $group end] -> x y
    }
    set order [concat $order $group]
  }
  return $order
}

# Remove a tie or buffer that drives nothing any more, and what fed it alone.
proc remove_unloaded {net} {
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
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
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
    remove_unloaded $input
  }
}

# Keep the port buffers. A chain starts at the output of scan_in's buffer and ends at the input
# of scan_out's, and a port without one gets one under its pin.
proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc chain_start {bterm} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(TOP_SCAN_BUFFER)]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
      }
    }
    return $output
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  set output [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_near $buffer {*}[pin_location $bterm]
  return $output
}

proc chain_end {bterm} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(TOP_SCAN_BUFFER)]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set input [[$iterm getInst] findITerm A]
      set tied [$input getNet]
      $input disconnect
      remove_unloaded $tied
      return $input
    }
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  set output [odb::dbNet_create $block "${name}_buffered"]
  $bterm disconnect
  remove_unloaded $net
  $bterm connect $output
  [$buffer findITerm Y] connect $output
  place_near $buffer {*}[pin_location $bterm]
  return [$buffer findITerm A]
}

proc pin_location {object} {
  set box [$object getBBox]
  list [$box xCenter] [$box yCenter]
}

# Take the RTL's placeholder links off the slices' scan pins.
set old_nets {}
foreach name $slice_order {
  set slice [$block findInst $name]
  for {set i 0} {$i < $chains} {incr i} {
    foreach pin [list "scan_in\[$i\]" "scan_out\[$i\]"] {
      set iterm [$slice findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}

# Split the flops into a north half, which the chains pass before the slices, and a south
# half, which they pass after. Each half is cut into eight bands of equal count from west to
# east, one for each chain, as the slices' own chains lie.
set flops [lsort -real -decreasing -index 2 $flops]
set half [expr {$count / 2}]
set pools [list [lsort -real -index 1 [lrange $flops 0 $half-1]] \
  [lsort -real -index 1 [lrange $flops $half end]]]

set latches 0
set lengths {}
for {set i 0} {$i < $chains} {incr i} {
  set bands {}
  foreach pool $pools {
    set size [llength $pool]
    lappend bands [lrange $pool [expr {$i * $size / $chains}] [expr {($i + 1) * $size / $chains - 1}]]
  }
  lassign $bands head tail

  # Build the chain as a list of elements, flops and slices, each with its clock branch.
  set last_slice [[$block findInst [lindex $slice_order end]] findITerm "scan_out\[$i\]"]
  set start [chain_start [$block findBTerm "scan_in\[$i\]"]]
  set start_location [pin_location [$block findBTerm "scan_in\[$i\]"]]
  set elements {}
  foreach flop [segment_order $head {*}$start_location] {
    lappend elements [list flop [lindex $flop 0] [lindex $flop 3] top_[lindex $flop 3]]
  }
  foreach name $slice_order {
    lappend elements [list slice [$block findInst $name] clk $name]
  }
  foreach flop [segment_order $tail {*}[pin_location $last_slice]] {
    lappend elements [list flop [lindex $flop 0] [lindex $flop 3] top_[lindex $flop 3]]
  }

  # Link scan_in, the elements and scan_out. A lockup latch goes wherever the clock branch
  # changes, clocked by the element before it and placed at the element after it.
  set previous $start
  set branch ""
  set clock ""
  foreach element $elements {
    lassign $element kind inst element_clock element_branch
    if {$kind eq "flop"} {
      set input [$inst findITerm SI]
    } else {
      set input [$inst findITerm "scan_in\[$i\]"]
    }
    if {$branch ne "" && $branch ne $element_branch} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${i}_$latches"]
      set latch_output [odb::dbNet_create $block "scan_lockup_${i}_${latches}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [dict get $clock_nets $clock]
      [$latch findITerm Q] connect $latch_output
      lassign [pin_location $input] x y
      if {$kind eq "slice" && $y < [[$inst getBBox] yCenter]} {
        set y [expr {$y - [$latch_master getHeight]}]
      }
      place_near $latch $x $y
      set previous $latch_output
      incr latches
    }
    $input disconnect
    $input connect $previous
    if {$kind eq "flop"} {
      set output [$inst findITerm QN]
    } else {
      set output [$inst findITerm "scan_out\[$i\]"]
    }
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_link_[string map {[ _ ] {} . _} [$inst getName]]_$i"]
    }
    set previous [$output getNet]

    # Buffer a slice's scan output at its pin. The link to the next element is long, and the
    # placement's repair leaves a net that a slice's timing model drives without buffers.
    if {$kind eq "slice"} {
      set link_name "scan_link_[string map {[ _ ] {}} [$inst getName]]_${i}_buffered"
      set buffer [odb::dbInst_create $block $link_buffer_master "${link_name}_buffer"]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block $link_name]
      [$buffer findITerm Y] connect $previous
      lassign [pin_location $output] x y
      if {$y < [[$inst getBBox] yCenter]} {
        set y [expr {$y - [$link_buffer_master getHeight]}]
      }
      place_near $buffer $x $y
    }
    set branch $element_branch
    set clock $element_clock
  }
  [chain_end [$block findBTerm "scan_out\[$i\]"]] connect $previous
  lappend lengths "[llength $head]+[llength $tail]"
}

# drop the placeholder nets and the ties on scan_out
foreach net [lsort -unique $old_nets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    remove_unloaded $net
  }
}

# join the new cells to the supplies
global_connect

puts "scan_stitch: $count top flops in $chains chains of [join $lengths { }], $latches lockup latches"
