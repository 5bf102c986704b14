# Top crossings and channel content

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "crossings: FAIL $text"
  exit 1
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc centre_x {box} {
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}

proc centre_y {box} {
  expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc side {x} {
  expr {$x < $::split_x ? "west" : "east"}
}

# read the database
set db_file [setting CROSSINGS_DB ""]
set rst_file [setting CROSSINGS_RST ""]
set other_max [setting CROSSINGS_OTHER_MAX 0]
if {$db_file eq "" || ![file readable $db_file]} {
  fail "no database at '$db_file'"
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db_file holds no block"
}
set dbu [$block getDefUnits]
puts "crossings: reading $db_file"

# find the slices
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pmsc_slice" && [regexp {^u_slice([0-3])$} [$inst getName] -> index]} {
    set box [$inst getBBox]
    set slice($index) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[array size slice] != 4} {
  fail "found [array size slice] of the four slices (u_slice0 to u_slice3, master pmsc_slice)"
}
lassign $slice(0) s0x0 s0y0 s0x1 s0y1
lassign $slice(1) s1x0 s1y0 s1x1 s1y1
lassign $slice(2) s2x0 s2y0 s2x1 s2y1
lassign $slice(3) s3x0 s3y0 s3x1 s3y1
if {!($s0x1 <= $s1x0 && $s2y1 <= $s0y0 && $s2x1 <= $s3x0 && $s3y1 <= $s1y0)} {
  fail "the slices are not in the 2 x 2 order 0 1 over 2 3"
}

# split at the keep-out centre
set split_x [expr {($s0x1 + $s1x0) / 2.0}]
set junction_y [expr {($s2y1 + $s0y0) / 2.0}]
set channel_x [expr {$s1x0 - $s0x1}]
set channel_y [expr {$s0y0 - $s2y1}]

# Take the keep-out as the placement blockage over the junction.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set candidate [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[inside $candidate $split_x $junction_y]} {
    set keepout $candidate
  }
}
if {$keepout eq ""} {
  fail "no placement blockage covers the junction at ($split_x, $junction_y)"
}
lassign $keepout kx0 ky0 kx1 ky1
puts [format "crossings: split at x = %.3f um, junction y = %.3f um, channels %.3f um (vertical) and %.3f um (horizontal)" \
  $split_x $junction_y $channel_x $channel_y]
puts [format "crossings: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# channel arms and bands of the split line
set arms {north south west east keep-out}
set arm_box(north) [list $s0x1 $ky1 $s1x0 [expr {min($s0y1, $s1y1)}]]
set arm_box(south) [list $s2x1 [expr {max($s2y0, $s3y0)}] $s3x0 $ky0]
set arm_box(west) [list [expr {min($s0x0, $s2x0)}] $s2y1 $kx0 $s0y0]
set arm_box(east) [list $kx1 $s3y1 [expr {max($s1x1, $s3x1)}] $s1y0]
set arm_box(keep-out) $keepout
set top_y [expr {min($s0y1, $s1y1)}]
set bottom_y [expr {max($s2y0, $s3y0)}]
set bands {{north strip} {north arm} keep-out {south arm} {south strip}}

proc band {y} {
  global top_y bottom_y ky0 ky1
  if {$y >= $top_y} {
    return "north strip"
  } elseif {$y >= $ky1} {
    return "north arm"
  } elseif {$y >= $ky0} {
    return "keep-out"
  } elseif {$y >= $bottom_y} {
    return "south arm"
  }
  return "south strip"
}

# sort the cells
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    return tap
  } elseif {[string match CORE_SPACER* $type] || [regexp {^(FILLER|DECAP)} $name]} {
    return filler
  } elseif {[regexp {^(BUF|INV|HB[0-9]|CKINV)} $name]} {
    return buffer
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return register
    }
  }
  return logic
}

proc signal_iterms {inst io} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq $io} {
      lappend found $iterm
    }
  }
  return $found
}

foreach inst [$block getInsts] {
  set kind([$inst getName]) [cell_kind $inst]
}

# join nets through buffers and inverters into logical nets
proc root {id} {
  global parent
  while {$parent($id) != $id} {
    set parent($id) $parent($parent($id))
    set id $parent($id)
  }
  return $id
}

set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set parent([$net getId]) [$net getId]
  lappend signal_nets $net
}
foreach inst [$block getInsts] {
  if {$kind([$inst getName]) ne "buffer"} {
    continue
  }
  set ins [signal_iterms $inst INPUT]
  set outs [signal_iterms $inst OUTPUT]
  if {[llength $ins] == 1 && [llength $outs] == 1} {
    set a [root [[[lindex $ins 0] getNet] getId]]
    set b [root [[[lindex $outs 0] getNet] getId]]
    if {$a != $b} {
      set parent($b) $a
    }
  }
}

# Gather each logical net's end points: {side kind object pin io x}. Buffer pins only mark where
# the wires go.
set port_x {}
foreach net $signal_nets {
  set group [root [$net getId]]
  lappend members($group) $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set x [centre_x [$inst getBBox]]
    if {$kind($name) eq "buffer"} {
      lappend buffer_sides($group) [side $x]
      continue
    }
    lappend ends($group) [list [side $x] $kind($name) $name [[$iterm getMTerm] getName] [$iterm getIoType] \
      [[$iterm getMTerm] getSigType]]
  }
  foreach bterm [$net getBTerms] {
    set x [centre_x [$bterm getBBox]]
    lappend ends($group) [list [side $x] port [$bterm getName] [$bterm getName] [$bterm getIoType] SIGNAL]
  }
}

# port families, in the order the tables give them
set families {
  ahb_* {ahb_*}
  hclk/hresetn {hclk hresetn}
  req_* {req_*}
  cmd_* {cmd_*}
  swap_* {swap_*}
  JTAG {tck tms tdi tdo trst_n}
  scan {scan_in* scan_out* scan_en test_mode}
  clk/rst_n {clk rst_n}
}

proc family {port} {
  regsub {\[[0-9]+\]$} $port {} base
  foreach {family patterns} $::families {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return $family
      }
    }
  }
  return "other ports"
}

# clock root of a logical net, through clock gates and the tree
proc clock_root {group {depth 0}} {
  global ends
  if {$depth > 20 || ![info exists ends($group)]} {
    return ""
  }
  foreach end $ends($group) {
    lassign $end where what object pin io
    if {$what eq "port" && $io eq "INPUT"} {
      return $object
    }
    if {$what ne "port" && $io eq "OUTPUT"} {
      set inst [$::block findInst $object]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
          return [clock_root [root [[$iterm getNet] getId]] [expr {$depth + 1}]]
        }
      }
    }
  }
  return ""
}

proc register_domain {name} {
  global domain
  if {![info exists domain($name)]} {
    set domain($name) ""
    foreach iterm [[$::block findInst $name] getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        set domain($name) [clock_root [root [[$iterm getNet] getId]]]
      }
    }
  }
  return $domain($name)
}

# Owner of a named object: its first level of hierarchy, the AHB register file split by clock.
proc named_owner {kind name} {
  if {$kind eq "port"} {
    return "port [family $name]"
  }
  if {[regexp {^u_slice[0-3]$} $name]} {
    return $name
  }
  if {[string match scan_lockup* $name]} {
    return "scan lockups"
  }
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> module]} {
    if {$module eq "u_ahb_regs"} {
      set clock [register_domain $name]
      return "u_ahb_regs/[expr {$clock eq "" ? "clk" : $clock}]"
    }
    return $module
  }
  return "top status"
}

# A logic cell belongs to the registers and macros that its outputs reach first, or, where they
# reach only ports and slices, to those that drive its inputs.
proc owner_counts {name direction} {
  global owner_memo ends
  if {[info exists owner_memo($direction,$name)]} {
    return $owner_memo($direction,$name)
  }
  set owner_memo($direction,$name) {}
  set counts {}
  set here [expr {$direction eq "OUTPUT" ? "INPUT" : "OUTPUT"}]
  foreach iterm [signal_iterms [$::block findInst $name] $direction] {
    set group [root [[$iterm getNet] getId]]
    foreach end $ends($group) {
      lassign $end where what object pin io sig
      if {$object eq $name || $sig eq "CLOCK" || ($what ne "port" && $io ne $here) || ($what eq "port" && $io ne $direction)} {
        continue
      }
      if {$what eq "logic"} {
        foreach {owner count} [owner_counts $object $direction] {
          dict incr counts $owner $count
        }
      } else {
        dict incr counts [named_owner $what $object]
      }
    }
  }
  set owner_memo($direction,$name) $counts
  return $counts
}

proc best_owner {counts} {
  set best ""
  set best_count 0
  set best_rank 9
  dict for {candidate count} $counts {
    set rank [expr {[regexp {^(port |u_slice)} $candidate] ? 1 : 0}]
    if {$rank < $best_rank || ($rank == $best_rank && $count > $best_count)} {
      set best $candidate
      set best_count $count
      set best_rank $rank
    }
  }
  list $best $best_rank
}

proc owner {what name} {
  global owner_of
  if {$what ne "logic"} {
    return [named_owner $what $name]
  }
  if {![info exists owner_of($name)]} {
    lassign [best_owner [owner_counts $name OUTPUT]] best rank
    if {$rank != 0} {
      lassign [best_owner [owner_counts $name INPUT]] source source_rank
      if {$source_rank == 0} {
        set best $source
      }
    }
    set owner_of($name) [expr {$best eq "" ? "unattributed logic" : $best}]
  }
  return $owner_of($name)
}

# pin roles
proc role {end} {
  lassign $end where what object pin io sig
  if {$sig eq "CLOCK"} {
    return clock
  }
  if {$what eq "port"} {
    switch -glob -- [regsub {\[[0-9]+\]$} $pin {}] {
      rst_n - hresetn - trst_n {return reset}
      scan_* - test_mode {return scan}
    }
    return data
  }
  if {[regexp {^u_slice[0-3]$} $object]} {
    switch -glob -- $pin {
      rst_n {return reset}
      scan_* - test_mode* {return scan}
    }
    return data
  }
  if {$pin in {RESETN SETN}} {
    return reset
  }
  if {$pin in {SI SE} || [string match scan_lockup* $object]} {
    return scan
  }
  return data
}

set function {
  u_ingress {ingress and dispatch} u_dispatch {ingress and dispatch} {port req_*} {ingress and dispatch}
  {port ahb_*} {AHB port and synchronizers} {port hclk/hresetn} {AHB port and synchronizers}
  u_ahb_regs/hclk {AHB port and synchronizers}
  u_ahb_regs/clk {register file}
  u_tap {TAP and MBIST} u_mbist_ctrl {TAP and MBIST} {port JTAG} {TAP and MBIST}
  u_sweep sweep
  u_staging {staging and metadata return} u_meta_return {staging and metadata return} {port swap_*} {staging and metadata return}
  u_mode_table {mode table}
  {top status} {status and event counters}
  {port cmd_*} {command ports}
  u_resets resets {port clk/rst_n} resets
}
set classes {
  {ingress and dispatch} {AHB port and synchronizers} {register file} {TAP and MBIST} sweep
  {staging and metadata return} {mode table} {status and event counters} {command ports}
  {west slices to east half} {east slices to west half} {broadcasts to west and east slices}
  {scan chain links} {scan enable and test mode} resets clocks other
}

# classify every logical net whose wires cross
set crossing 0
set physical 0
foreach class $classes {
  set nets($class) 0
  set detours($class) 0
}
foreach group [array names ends] {
  set wire_sides {}
  foreach end $ends($group) {
    lappend wire_sides [lindex $end 0]
  }
  if {[info exists buffer_sides($group)]} {
    lappend wire_sides {*}$buffer_sides($group)
  }
  if {!("west" in $wire_sides && "east" in $wire_sides)} {
    continue
  }
  incr crossing
  foreach net $members($group) {
    set net_sides {}
    foreach iterm [$net getITerms] {
      lappend net_sides [side [centre_x [[$iterm getInst] getBBox]]]
    }
    foreach bterm [$net getBTerms] {
      lappend net_sides [side [centre_x [$bterm getBBox]]]
    }
    if {"west" in $net_sides && "east" in $net_sides} {
      incr physical
    }
  }

  set end_sides {}
  set data_sides {}
  set roles {}
  set slice_sides {}
  set driver ""
  foreach end $ends($group) {
    lassign $end where what object pin io
    set end_role [role $end]
    lappend roles $end_role
    lappend end_sides $where
    if {$end_role eq "data"} {
      lappend data_sides $where
      if {[regexp {^u_slice[0-3]$} $object]} {
        lappend slice_sides $where
      }
    }
    if {$driver eq "" && (($what eq "port" && $io eq "INPUT") || ($what ne "port" && $io eq "OUTPUT"))} {
      set driver $end
    }
  }
  if {$driver eq ""} {
    set driver [lindex $ends($group) 0]
  }
  set driver_owner [owner [lindex $driver 1] [lindex $driver 2]]
  set detour [expr {!("west" in $end_sides && "east" in $end_sides)}]

  if {"clock" in $roles} {
    set class clocks
    lappend clock_nets([clock_root $group]) $group
  } elseif {"reset" in $roles || $driver_owner in {u_resets {port clk/rst_n}}} {
    set class resets
  } elseif {[lindex $driver 2] in {scan_en test_mode}} {
    set class {scan enable and test mode}
  } elseif {$driver_owner in {{port scan} {scan lockups}} || ("scan" in $roles && !("west" in $data_sides && "east" in $data_sides))} {
    set class {scan chain links}
  } elseif {"west" in $slice_sides && "east" in $slice_sides} {
    set class {broadcasts to west and east slices}
  } elseif {"west" in $slice_sides} {
    set class {west slices to east half}
  } elseif {"east" in $slice_sides} {
    set class {east slices to west half}
  } elseif {[dict exists $function $driver_owner]} {
    set class [dict get $function $driver_owner]
  } else {
    set class other
    lappend other_examples "[[lindex $members($group) 0] getName] (driver [lindex $driver 2], owner $driver_owner)"
  }
  incr nets($class)
  incr detours($class) $detour
  lappend class_groups($class) $group

  # tally what the net joins on each half
  foreach end $ends($group) {
    lassign $end where what object pin
    if {$what eq "port"} {
      set tag "port [family $object]"
      set key $object
    } elseif {[regexp {^u_slice[0-3]$} $object]} {
      set tag $object
      set key $object/$pin
      regsub {\[[0-9]+\]$} $pin {} bus
      dict incr slice_buses($class) "$object $bus"
    } else {
      set tag [owner $what $object]
      set key $object
    }
    dict set joined($class,$where) $tag $key 1
  }
}

# Move each owner's data ends to one half and count the logical nets that would cross.
set data_crossing 0
foreach group [array names ends] {
  set sides_of {}
  foreach end $ends($group) {
    if {[role $end] ne "data"} {
      continue
    }
    lassign $end where what object
    dict set sides_of [owner $what $object] $where 1
  }
  set all_sides {}
  dict for {name sides} $sides_of {
    dict for {where flag} $sides {
      dict set all_sides $where 1
    }
    dict for {where flag} $sides {
      dict incr owner_ends $name,$where
    }
  }
  set now [expr {[dict size $all_sides] == 2}]
  incr data_crossing $now
  dict for {name sides} $sides_of {
    set rest {}
    dict for {other other_sides} $sides_of {
      if {$other ne $name} {
        set rest [dict merge $rest $other_sides]
      }
    }
    foreach where {west east} {
      set after [expr {[dict size [dict merge $rest [list $where 1]]] == 2}]
      dict incr move_change $name,$where [expr {$after - $now}]
      dict set owners_seen $name 1
    }
  }
}

# Try moves of several owners together; each move is a half and a list of owners.
set moves [setting CROSSINGS_MOVES {
  {east {port ahb_*} {port hclk/hresetn}}
  {east {port ahb_*} {port hclk/hresetn} u_ahb_regs/hclk}
  {east {port ahb_*} {port hclk/hresetn} u_ahb_regs/hclk u_ahb_regs/clk}
  {east {port ahb_*} {port hclk/hresetn} u_ahb_regs/hclk u_ahb_regs/clk u_sweep {top status}}
  {east u_sweep {top status}}
  {east {port JTAG} u_tap}
  {west u_ahb_regs/clk u_sweep}
}]
foreach move $moves {
  set move_total($move) 0
}
foreach group [array names ends] {
  set data_ends {}
  foreach end $ends($group) {
    if {[role $end] eq "data"} {
      lappend data_ends [list [lindex $end 0] [owner [lindex $end 1] [lindex $end 2]]]
    }
  }
  foreach move $moves {
    set sides {}
    foreach end $data_ends {
      lassign $end where name
      dict set sides [expr {$name in [lrange $move 1 end] ? [lindex $move 0] : $where}] 1
    }
    incr move_total($move) [expr {[dict size $sides] == 2}]
  }
}

# crossings of routed wires by band
set routed 0
foreach band $bands {
  set band_nets($band) 0
  set band_wires($band) 0
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set split_dbu [expr {$split_x * $dbu}]
foreach class $classes {
  foreach band $bands {
    set class_band($class,$band) 0
  }
  if {![info exists class_groups($class)]} {
    continue
  }
  foreach group $class_groups($class) {
    set net_bands {}
    foreach net $members($group) {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set routed 1
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia] || [$shape xMin] >= $split_dbu || [$shape xMax] <= $split_dbu} {
          continue
        }
        set where [band [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]]
        incr band_wires($where)
        dict set net_bands $where 1
      }
    }
    foreach where [dict keys $net_bands] {
      incr class_band($class,$where)
      incr band_nets($where)
    }
  }
}

# report
proc joins {class where} {
  global joined
  if {![info exists joined($class,$where)]} {
    return ""
  }
  set items {}
  dict for {tag objects} $joined($class,$where) {
    lappend items [list $tag [dict size $objects]]
  }
  set text {}
  foreach item [lsort -integer -decreasing -index 1 [lsort -index 0 $items]] {
    lappend text "[lindex $item 0] [lindex $item 1]"
  }
  join $text ", "
}

set rst {}
proc table {title header rows} {
  global rst
  puts "\n$title"
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      if {[string length $cell] <= 60} {
        lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      }
      incr column
    }
  }
  foreach row [concat [list $header] $rows] {
    set line {}
    foreach cell $row width $widths {
      lappend line [format "%-*s" $width $cell]
    }
    puts [string trimright [join $line "  "]]
  }
  lappend rst "$title" [string repeat "-" [string length $title]] "" ".. list-table::" "   :header-rows: 1" ""
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      lappend rst "   [expr {$first ? "*" : " "}] - [expr {$cell eq "" ? "\\-" : $cell}]"
      set first 0
    }
  }
  lappend rst ""
}

set total 0
set rows {}
foreach class $classes {
  incr total $nets($class)
  if {$nets($class) == 0 && $class ne "other"} {
    continue
  }
  lappend rows [list $class $nets($class) $detours($class) [joins $class west] [joins $class east]]
}
set detour_total 0
foreach class $classes {
  incr detour_total $detours($class)
}
lappend rows [list total $total $detour_total "" ""]
if {$total != $crossing} {
  fail "the classes hold $total nets of $crossing crossing nets"
}
set summary [format "%s: %d logical nets cross x = %.3f um (%d nets with buffers counted apart), %d of them clocks" \
  [file tail $db_file] $crossing $split_x $physical $nets(clocks)]
puts "\ncrossings: $summary"
lappend rst [file tail $db_file] [string repeat "=" [string length [file tail $db_file]]] "" \
  "$summary. A net counts once through its buffers and inverters. Detours are nets whose ends are all on one half and whose buffers stand on the other. Logic cells without a hierarchical name are counted with the registers, macros, slices or ports that their outputs reach first." ""
table "Crossing nets by class" {Class Nets Detours {West ends} {East ends}} $rows

set rows {}
foreach class $classes {
  if {![info exists slice_buses($class)]} {
    continue
  }
  set items {}
  dict for {bus count} $slice_buses($class) {
    lappend items [list $bus $count]
  }
  set text {}
  foreach item [lsort -integer -decreasing -index 1 [lsort -index 0 $items]] {
    lappend text "[lindex $item 0] [lindex $item 1]"
  }
  lappend rows [list $class [join $text ", "]]
}
table "Slice pins of the crossing nets" {Class {Slice pins}} $rows

if {$routed} {
  set rows {}
  foreach class $classes {
    if {$nets($class) == 0} {
      continue
    }
    set row [list $class]
    foreach band $bands {
      lappend row $class_band($class,$band)
    }
    lappend rows $row
  }
  lappend rows [concat [list "nets"] [lmap band $bands {set band_nets($band)}]]
  lappend rows [concat [list "wire segments"] [lmap band $bands {set band_wires($band)}]]
  table "Routed crossings of the split line by band" [concat [list Class] $bands] $rows
} else {
  puts "\ncrossings: the database holds no routed wires, so no band table"
  lappend rst "The database holds no routed wires, so the crossings are not given by band." ""
}

set rows {}
foreach root [lsort [array names clock_nets]] {
  set count 0
  foreach group $clock_nets($root) {
    foreach net $members($group) {
      set net_sides {}
      foreach iterm [$net getITerms] {
        lappend net_sides [side [centre_x [[$iterm getInst] getBBox]]]
      }
      if {"west" in $net_sides && "east" in $net_sides} {
        incr count
      }
    }
  }
  lappend rows [list [expr {$root eq "" ? "(no port)" : $root}] [llength $clock_nets($root)] $count]
}
table "Clock nets that cross" {Clock {Logical nets} {Tree nets with pins on both halves}} $rows

set rows {}
foreach name [lsort [dict keys $owners_seen]] {
  if {[regexp {^u_slice} $name]} {
    continue
  }
  set row [list $name]
  foreach where {west east} {
    lappend row [expr {[dict exists $owner_ends $name,$where] ? [dict get $owner_ends $name,$where] : 0}]
  }
  foreach where {west east} {
    set change [dict get $move_change $name,$where]
    lappend row [format %+d $change]
  }
  lappend rows $row
}
puts "\ncrossings: $data_crossing logical nets cross by their data pins (clock, reset and scan pins left out)"
lappend rst "$data_crossing logical nets cross by their data pins. The next table moves every data pin of one owner to one half and gives the change in that count, other owners staying where they are." ""
table "Data pins by owner and the change if the owner moves" {Owner {Pins west} {Pins east} {All west} {All east}} $rows

set rows {}
foreach move $moves {
  lappend rows [list [join [lrange $move 1 end] ", "] [lindex $move 0] $move_total($move) [format %+d [expr {$move_total($move) - $data_crossing}]]]
}
table "Moves of several owners together" {Owners {To half} {Data nets crossing} Change} $rows

# port ranges
set rows {}
set port_places {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [family [$bterm getName]]
  set box [$bterm getBBox]
  set x [centre_x $box]
  set y [centre_y $box]
  set die [$block getDieArea]
  set edge [expr {$y > [um [$die yMax]] - 1 ? "north" : $y < 1 ? "south" : $x < 1 ? "west" : "east"}]
  dict lappend port_places $name [list $x $edge]
}
foreach {name patterns} [concat $families [list "other ports" {}]] {
  if {![dict exists $port_places $name]} {
    continue
  }
  set xs [lmap place [dict get $port_places $name] {lindex $place 0}]
  set edges [lsort -unique [lmap place [dict get $port_places $name] {lindex $place 1}]]
  set halves [lsort -unique [lmap x $xs {side $x}]]
  set west [llength [lsearch -all -inline -exact [lmap x $xs {side $x}] west]]
  lappend rows [list $name [llength $xs] [join $edges " "] [format %.3f [tcl::mathfunc::min {*}$xs]] \
    [format %.3f [tcl::mathfunc::max {*}$xs]] "$west west, [expr {[llength $xs] - $west}] east"]
}
table "Top ports" {Ports Count Edge {x min (um)} {x max (um)} Half} $rows

# channel arms
foreach arm $arms {
  set cells($arm) 0
  set area($arm) 0.0
  set taps($arm) 0
  set tap_area($arm) 0.0
  set arm_nets($arm) {}
  set arm_owners($arm) {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$kind($name) in {filler macro}} {
    continue
  }
  set box [$inst getBBox]
  set x [centre_x $box]
  set y [centre_y $box]
  foreach arm $arms {
    if {![inside $arm_box($arm) $x $y]} {
      continue
    }
    set cell_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {$kind($name) eq "tap"} {
      incr taps($arm)
      set tap_area($arm) [expr {$tap_area($arm) + $cell_area}]
      continue
    }
    incr cells($arm)
    set area($arm) [expr {$area($arm) + $cell_area}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set arm_nets($arm) [$net getName] 1
      }
    }
    if {$kind($name) eq "buffer"} {
      dict incr arm_owners($arm) buffers
    } else {
      dict incr arm_owners($arm) [owner $kind($name) $name]
    }
  }
}
set rows {}
foreach arm $arms {
  set items {}
  dict for {tag count} $arm_owners($arm) {
    lappend items [list $tag $count]
  }
  set text {}
  foreach item [lsort -integer -decreasing -index 1 [lsort -index 0 $items]] {
    lappend text "[lindex $item 0] [lindex $item 1]"
  }
  lassign $arm_box($arm) x0 y0 x1 y1
  lappend rows [list $arm [format "%.2f-%.2f x %.2f-%.2f" $x0 $x1 $y0 $y1] $cells($arm) [format %.2f $area($arm)] \
    $taps($arm) [format %.2f $tap_area($arm)] [dict size $arm_nets($arm)] [join $text ", "]]
}
table "Channel arms" {Arm {Box (um)} Cells {Area (um2)} Taps {Tap area (um2)} Nets {Cells by owner}} $rows

# nets left unclassed
puts "\ncrossings: $nets(other) nets in class other (at most $other_max allowed)"
if {[info exists other_examples]} {
  foreach example [lrange $other_examples 0 9] {
    puts "crossings: other: $example"
  }
}

if {$rst_file ne ""} {
  file mkdir [file dirname $rst_file]
  set channel [open $rst_file w]
  puts $channel [join $rst "\n"]
  close $channel
  puts "crossings: tables in $rst_file"
}
if {$nets(other) > $other_max} {
  fail "$nets(other) crossing nets fall in no class"
}
puts "crossings: PASS"
