# Spare cells of a layout database

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set out [open $::env(SPARE_DUMP) w]
puts $out "database $::env(SPARE_DB)"

proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "-"
  }
  return [$net getName]
}

# Walk a clock pin's net up through buffers and inverters to its port; a clock gate or any
# other cell on the way makes it gated.
proc clock_source {net} {
  set stages 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName] $stages"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven - $stages"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
      return "cell $master $stages"
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return "undriven - $stages"
    }
    set net $input
    incr stages
  }
}

# one line a spare, fields split by tabs: place, status and every signal pin's net
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} {
    continue
  }
  set location [$inst getLocation]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins "[[$iterm getMTerm] getName]=[net_name $iterm]"
    }
  }
  puts $out [join [list spare [$inst getName] [[$inst getMaster] getName] {*}$location [$inst getOrient] \
    [$inst getPlacementStatus] [$inst isDoNotTouch] [join $pins " "]] "\t"]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    puts $out [join [list clock [$inst getName] [[$clock getNet] getName] {*}[clock_source [$clock getNet]]] "\t"]
  }
  if {[string match *_tie [$inst getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL"} {
      lappend tie_nets $net
    }
  }
}

# every pin and port on a tie net
foreach net $tie_nets {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend members "port/[$bterm getName]"
  }
  puts $out [join [list tienet [$net getName] [join $members " "]] "\t"]
}

# centre of every placed standard cell, for the coverage check
if {[info exists ::env(SPARE_DUMP_CELLS)] && $::env(SPARE_DUMP_CELLS)} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    puts $out [join [list cell [$inst getName] [$master getName] [$box xCenter] [$box yCenter]] "\t"]
  }
}
puts $out "end"
close $out
