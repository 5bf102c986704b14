# Top floorplan check

set passed 0
set failed 0

proc result {name ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_floorplan: PASS $name: $text"
  } else {
    incr failed
    puts "check_floorplan: FAIL $name: $text"
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 + 0.001 && $oy0 <= $iy0 + 0.001 && $ox1 >= $ix1 - 0.001 && $oy1 >= $iy1 - 0.001}
}

proc microns {box} {
  global dbu
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

proc area {box} {
  lassign $box x0 y0 x1 y1
  expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}
}

proc intersection {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]
}

# Routed shapes of a signal wire, each as its layer and box; a via counts on its lower layer.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes [list $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  return $shapes
}

set channel_max [setting TOP_CHANNEL 10]
set keepout_side [setting TOP_KEEPOUT 40]
set notch_side [setting SLICE_NOTCH 15]
set utilization_max [setting TOP_UTILIZATION 0.52]
set pin_gap_min [setting TOP_PIN_GAP_MIN 8]

# read the layout
foreach lef [setting CHECK_LEFS ""] {
  read_lef $lef
}
read_def [setting CHECK_DEF ""]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [microns [$block getDieArea]]

# The core is the extent of the rows and macros, since the DEF states none.
set core {1e9 1e9 -1e9 -1e9}
foreach object [concat [$block getRows] [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] {
  lassign [microns [$object getBBox]] x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  set core [list [expr {min($cx0, $x0)}] [expr {min($cy0, $y0)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
}
puts [format "check_floorplan: %s, die %.3f x %.3f um" [setting CHECK_DEF ""] [lindex $die 2] [lindex $die 3]]

# find the slices and SRAMs
set slices {}
set srams {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "pmsc_slice"} {
    regexp {slice\D*(\d+)} [$inst getName] -> index
    lappend slices [list $index $inst]
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } elseif {![string match -nocase "*FILLER*" [$master getName]] &&
            ![string match -nocase "DECAP*" [$master getName]]} {
    set cell_area [expr {$cell_area + [area [microns [$inst getBBox]]]}]
    lappend cells $inst
  }
}
set slices [lsort -integer -index 0 $slices]
result slices [expr {[llength $slices] == 4}] "[llength $slices] instances of pmsc_slice"
if {[llength $slices] != 4} {
  puts "$passed passed, $failed failed"
  exit 1
}
foreach slice $slices {
  lassign $slice index inst
  set box($index) [microns [$inst getBBox]]
  set orient($index) [$inst getOrient]
}

# Check the mirrored placement: 0 north-west, 1 north-east, 2 south-west, 3 south-east.
set expected {0 R0 1 MY 2 MX 3 R180}
set wrong {}
dict for {index want} $expected {
  if {$orient($index) ne $want} {
    lappend wrong "slice $index is $orient($index), not $want"
  }
}
result slice_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong "; "] : "R0 MY MX R180"}]
set order [expr {[lindex $box(0) 2] <= [lindex $box(1) 0] && [lindex $box(2) 2] <= [lindex $box(3) 0] &&
                 [lindex $box(2) 3] <= [lindex $box(0) 1] && [lindex $box(3) 3] <= [lindex $box(1) 1]}]
result slice_rows $order "slices 0 and 1 north of 2 and 3, even numbers to the west"

# Each slice pin lies on a routing track of its layer, mirrored copies too.
set tracks {}
foreach grid [$block getTrackGrids] {
  dict set tracks [[$grid getTechLayer] getName] $grid
}
set off 0
set pins 0
foreach slice $slices {
  foreach iterm [[lindex $slice 1] getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set shape [$iterm getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set name [$layer getName]
    if {![dict exists $tracks $name]} {
      continue
    }
    set grid [dict get $tracks $name]
    if {[$layer getDirection] eq "VERTICAL"} {
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set grid_points [$grid getGridX]
    } else {
      set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set grid_points [$grid getGridY]
    }
    incr pins
    if {[lsearch -exact -integer -sorted $grid_points $centre] < 0} {
      incr off
    }
  }
}
result slice_pins_on_track [expr {$pins > 0 && $off == 0}] "$off of $pins slice pins off their tracks"

# measure the channels between neighbours
set gaps [list \
  [expr {[lindex $box(1) 0] - [lindex $box(0) 2]}] \
  [expr {[lindex $box(3) 0] - [lindex $box(2) 2]}] \
  [expr {[lindex $box(0) 1] - [lindex $box(2) 3]}] \
  [expr {[lindex $box(1) 1] - [lindex $box(3) 3]}]]
set widest [tcl::mathfunc::max {*}$gaps]
set narrowest [tcl::mathfunc::min {*}$gaps]
result channels [expr {$widest <= $channel_max + 0.001 && $narrowest > 0}] \
  [format "channels %s um, at most %s" [join [lmap gap $gaps { format %.3f $gap }] " "] $channel_max]

# The keep-out is the four notches and the channel cross, so each channel with the notches on
# either side of it must span the keep-out.
set spans [lmap gap $gaps { expr {2 * $notch_side + $gap} }]
result keepout_span [expr {[tcl::mathfunc::min {*}$spans] >= $keepout_side - 0.0005}] \
  [format "notch %.3f um, twice the notch plus the channel %s um, at least %s" $notch_side \
    [join [lmap span $spans { format %.3f $span }] " "] $keepout_side]

# The keep-out is centred on the junction of the channels.
set center_x [expr {([lindex $box(0) 2] + [lindex $box(1) 0]) / 2.0}]
set center_y [expr {([lindex $box(0) 1] + [lindex $box(2) 3]) / 2.0}]
set half [expr {$keepout_side / 2.0}]
set keepout [list [expr {$center_x - $half}] [expr {$center_y - $half}] \
  [expr {$center_x + $half}] [expr {$center_y + $half}]]
puts [format "check_floorplan: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# Write the keep-out's part over each slice in the slice's own frame, where the check of the
# slice's layout looks for cells and wires.
set squares [setting CHECK_SQUARES ""]
if {$squares ne ""} {
  set out [open $squares w]
  foreach index {0 1 2 3} {
    set part [intersection $box($index) $keepout]
    if {[area $part] <= 0} {
      continue
    }
    lassign $box($index) x0 y0 x1 y1
    lassign $part px0 py0 px1 py1
    switch $orient($index) {
      R0 { set local [list [expr {$px0 - $x0}] [expr {$py0 - $y0}] [expr {$px1 - $x0}] [expr {$py1 - $y0}]] }
      MY { set local [list [expr {$x1 - $px1}] [expr {$py0 - $y0}] [expr {$x1 - $px0}] [expr {$py1 - $y0}]] }
      MX { set local [list [expr {$px0 - $x0}] [expr {$y1 - $py1}] [expr {$px1 - $x0}] [expr {$y1 - $py0}]] }
      R180 { set local [list [expr {$x1 - $px1}] [expr {$y1 - $py1}] [expr {$x1 - $px0}] [expr {$y1 - $py0}]] }
    }
    puts $out [format "u_slice%d %.4f %.4f %.4f %.4f" $index {*}$local]
  }
  close $out
  puts "check_floorplan: keep-out over the slices written to $squares"
}

# no cell or SRAM in the keep-out
set inside {}
foreach inst [concat $cells $srams] {
  if {[overlaps [microns [$inst getBBox]] $keepout]} {
    lappend inside [$inst getName]
  }
}
result keepout_cells [expr {![llength $inside]}] "[llength $inside] cells in the keep-out [lrange $inside 0 4]"

# no row in the keep-out
set rows 0
foreach row [$block getRows] {
  if {[overlaps [microns [$row getBBox]] $keepout]} {
    incr rows
  }
}
result keepout_rows [expr {$rows == 0}] "$rows rows enter the keep-out"

# no wire on M1 to M7 in the keep-out
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in $routing_layers && [overlaps [microns $shape] $keepout]} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach item [wire_shapes $wire] {
      lassign $item layer shape_box
      if {$layer in $routing_layers && [overlaps [lmap value $shape_box { expr {double($value) / $dbu} }] $keepout]} {
        incr shapes
      }
    }
  }
}
result keepout_wires [expr {$shapes == 0}] "$shapes wire or via shapes on M1 to M7 in the keep-out"

# Check the blockages: cells and M1 to M6 over the channel cross, M7 over the whole square.
set arm [expr {$channel_max / 2.0}]
set cross [list \
  [list [expr {$center_x - $arm}] [lindex $keepout 1] [expr {$center_x + $arm}] [lindex $keepout 3]] \
  [list [lindex $keepout 0] [expr {$center_y - $arm}] [lindex $keepout 2] [expr {$center_y + $arm}]]]
set placement_blocked 1
foreach part $cross {
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[contains [microns [$blockage getBBox]] $part]} {
      set covered 1
    }
  }
  set placement_blocked [expr {$placement_blocked && $covered}]
}
result keepout_placement_blockage $placement_blocked "a placement blockage covers the channel cross"
set open {}
foreach layer $routing_layers {
  set parts [expr {$layer eq "M7" ? [list $keepout] : $cross}]
  foreach part $parts {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] eq $layer && [contains [microns $shape] $part]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open $layer
    }
  }
}
result keepout_routing_blockage [expr {![llength $open]}] \
  [expr {[llength $open] ? "no routing blockage on [lsort -unique $open]" : "M1 to M6 over the cross, M7 over the square"}]

# The slice blocks M1 to M6 in its own notch, at the south-east corner of its own frame.
set master [[lindex $slices 0 1] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set notch [list [expr {$width - $notch_side}] 0.0 $width $notch_side]
set open {}
foreach layer {M1 M2 M3 M4 M5 M6} {
  set covered 0
  foreach obstruction [$master getObstructions] {
    set shape_layer [$obstruction getTechLayer]
    if {$shape_layer ne "NULL" && [$shape_layer getName] eq $layer && [contains [microns $obstruction] $notch]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open $layer
  }
}
result slice_notch [expr {![llength $open]}] \
  [expr {[llength $open] ? "the slice leaves its notch open on $open" : "the slice blocks M1 to M6 in its notch"}]

# Check the utilization: cells and SRAMs over the core less the slices and the keep-out.
set sram_area 0.0
foreach inst $srams {
  set sram_area [expr {$sram_area + [area [microns [$inst getBBox]]]}]
}
set taken [area $keepout]
foreach index {0 1 2 3} {
  set taken [expr {$taken + [area $box($index)] - [area [intersection $box($index) $keepout]]}]
}
set region [expr {[area $core] - $taken}]
set utilization [expr {($cell_area + $sram_area) / $region}]
result utilization [expr {$region > 0 && $utilization <= $utilization_max}] \
  [format "%.1f%% of %.0f um2 (cells %.0f um2, SRAMs %.0f um2), at most %.0f%%" \
    [expr {100 * $utilization}] $region $cell_area $sram_area [expr {100 * $utilization_max}]]

# Each SRAM's pin edge faces at least TOP_PIN_GAP_MIN of free core.
set wrong {}
foreach inst $srams {
  set master [$inst getMaster]
  set lowest 1e9
  set highest -1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set lowest [expr {min($lowest, [$shape xMin])}]
        set highest [expr {max($highest, [$shape xMax])}]
      }
    }
  }
  set west [expr {$lowest < [$master getWidth] - $highest}]
  if {[$inst getOrient] in {MY R180}} {
    set west [expr {!$west}]
  }
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  if {$west} {
    set free [expr {$x0 - [lindex $core 0]}]
  } else {
    set free [expr {[lindex $core 2] - $x1}]
  }
  foreach other [concat $srams [lmap slice $slices { lindex $slice 1 }]] {
    if {$other eq $inst} {
      continue
    }
    lassign [microns [$other getBBox]] ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {$west && $ox1 <= $x0} {
      set free [expr {min($free, $x0 - $ox1)}]
    } elseif {!$west && $ox0 >= $x1} {
      set free [expr {min($free, $ox0 - $x1)}]
    }
  }
  set side [expr {$west ? "west" : "east"}]
  puts [format "check_floorplan: %s %s, pins %s, %.2f um free" [$inst getName] [$inst getOrient] $side $free]
  if {$free < $pin_gap_min} {
    lappend wrong [$inst getName]
  }
}
result sram_pin_edges [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "pin edge closed on $wrong" : "every SRAM's pins face $pin_gap_min um or more of core"}]

# pin sides
set sides {
  north {clk rst_n hclk hresetn req_* ahb_*}
  south {cmd_* swap_*}
  west {tck trst_n tms tdi tdo test_mode scan_en scan_in* scan_out*}
}
set wrong {}
set placed 0
lassign $die die_x0 die_y0 die_x1 die_y1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set pin_box [$bterm getBBox]
  if {[$pin_box xMin] == 0 && [$pin_box xMax] == 0 && [$pin_box yMax] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  lassign [microns $pin_box] x0 y0 x1 y1
  if {$y1 >= $die_y1 - 0.5} {
    set side north
  } elseif {$y0 <= $die_y0 + 0.5} {
    set side south
  } elseif {$x0 <= $die_x0 + 0.5} {
    set side west
  } else {
    set side east
  }
  incr placed
  if {$side ne $want} {
    lappend wrong "$name on the $side edge"
  }
}
result pin_sides [expr {![llength $wrong]}] \
  "$placed pins checked, [llength $wrong] wrong [lrange $wrong 0 5]"

# Commands leave under the slices, swap data under the staging macros.
set slice_x0 [lindex $box(0) 0]
set slice_x1 [lindex $box(1) 2]
set stage_x0 [lindex $core 2]
foreach inst $srams {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set stage_x0 [expr {min($stage_x0, [lindex [microns [$inst getBBox]] 0])}]
  }
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [microns [$bterm getBBox]] x0 y0 x1 y1
  if {[string match cmd_* $name] && ($x0 < $slice_x0 || $x1 > $slice_x1)} {
    lappend wrong $name
  }
  if {[string match swap_* $name] && $x0 < $stage_x0 - 50} {
    lappend wrong $name
  }
}
result pin_spans [expr {![llength $wrong]}] "[llength $wrong] command or swap pins outside their span [lrange $wrong 0 5]"

# Routing layers: M1 to M7 for signals, M8 and M9 for power only.
set max_layer [setting MAX_ROUTING_LAYER ""]
set min_layer [setting MIN_ROUTING_LAYER ""]
result routing_settings [expr {$max_layer eq "M7" && $min_layer in {M1 M2}}] \
  "MIN_ROUTING_LAYER $min_layer, MAX_ROUTING_LAYER $max_layer"
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach item [wire_shapes $wire] {
      if {[lindex $item 0] in {M8 M9}} {
        incr high
      }
    }
  }
}
result routing_layers [expr {$high == 0}] "$high signal shapes on M8 or M9"

# Find the scan inputs that a net reaches, across buffers and inverters: a scan flop's SI, a
# lockup latch's D, a slice's scan_in or a scan_out port. Each comes with its output pin.
# Buffers and inverters are the cell classes of scripts/scan_chains.py (BUF, HB, CKBUF and INV,
# CKINV): timing repair may put the kit's clock inverters on a scan path, as it did on chains 0
# and 6 of run release-6.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "SDF*" $cell] && $pin eq "SI"} {
        lappend found [list $inst QN]
      } elseif {[string match "DLL*" $cell] && $pin eq "D"} {
        lappend found [list $inst Q]
      } elseif {$cell eq "pmsc_slice" && [regexp {^scan_in\[(\d+)\]$} $pin -> link]} {
        lappend found [list $inst "scan_out\[$link\]"]
      } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $cell]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Trace the chains once the scan flops are in: from scan_in[i] through the top's flops and
# the slices' chains to scan_out[i].
set scan_flops 0
foreach inst $cells {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  puts "check_floorplan: NOTE chains: no scan flops in the layout yet, so the chains are not traced"
} else {
  set lengths {}
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set flops 0
    set slices_passed 0
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        break
      }
      set next [lindex $next 0]
      if {[string match "*dbBTerm*" $next]} {
        set end [$next getName]
        break
      }
      lassign $next inst out
      if {[[$inst getMaster] getName] eq "pmsc_slice"} {
        incr slices_passed
      } elseif {[string match "SDF*" [[$inst getMaster] getName]]} {
        incr flops
      }
      set net [[$inst findITerm $out] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    lappend lengths $flops
    if {$end ne "scan_out\[$chain\]" || $slices_passed != 4} {
      lappend broken "chain $chain ends at '$end' after $slices_passed slices"
    }
    puts "check_floorplan: chain $chain: $flops top flops, $slices_passed slices, ends at $end"
  }
  result chains_connected [expr {[llength $lengths] == 8 && ![llength $broken]}] \
    "[llength $lengths] chains traced [join $broken {; }]"
  set slice_chain [setting SLICE_CHAIN_FLOPS 0]
  if {[llength $lengths]} {
    set totals [lmap length $lengths { expr {$length + 4 * $slice_chain} }]
    set longest [tcl::mathfunc::max {*}$totals]
    set shortest [tcl::mathfunc::min {*}$totals]
    result chains_balanced [expr {$longest <= 1.02 * $shortest}] \
      "chain lengths $shortest to $longest flops, slices counted at $slice_chain each"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
