# Placed slice checks

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# read the committed constraints again, so that names that match nothing show here
puts "check: constraints $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
check_setup -verbose

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set failures 0

# check each macro's place, orientation and neighbours
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set allowed {R0}
  if {[$master getSymmetryX]} {
    lappend allowed MX
  }
  if {[$master getSymmetryY]} {
    lappend allowed MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend allowed R180
  }
  if {[$master getSymmetryR90]} {
    lappend allowed R90 R270 MXR90 MYR90
  }
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  if {[lindex $location 0] % $grid || [lindex $location 1] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {$orient ni $allowed} {
    lappend problems "orientation $orient"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  if {[llength $problems]} {
    puts "check: FAIL macro $name: [join $problems {, }]"
    incr failures
  } else {
    puts "check: macro $name $orient at [lmap value $location {expr {double($value) / $dbu}}]"
  }
}

# check that every supply pin is on its net and every net reaches the grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        puts "check: FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  puts "check: FAIL $unconnected supply pins unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check: FAIL power grid $net: $message"
    incr failures
  } else {
    puts "check: power grid $net connected"
  }
}

# Follow each chain from scan_in through the SI pins to scan_out, across repair buffers.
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
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
for {set i 0} {$i < 8} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set length 0
  set ends ""
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      puts "check: FAIL chain $i branches or stops after $length flops"
      incr failures
      break
    }
    set next [lindex $next 0]
    if {[string match "*dbBTerm*" $next]} {
      set ends [$next getName]
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$ends ne "" && $ends ne "scan_out\[$i\]"} {
    puts "check: FAIL chain $i ends at $ends"
    incr failures
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "check: chains of [join $lengths { }] flops"
if {$longest > 1.02 * $shortest} {
  puts "check: FAIL chain lengths differ by more than 2%"
  incr failures
}

puts "check: $failures failures"
