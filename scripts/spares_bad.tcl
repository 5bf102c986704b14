# Spare bad cases

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set group $::env(SPARE_BAD_GROUP)

# free the group from dont_touch so that it can be edited
foreach net [$block getNets] {
  if {[string match ${group}_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

switch $::env(SPARE_BAD) {
  removed {
    # remove one spare gate
    set inst [$block findInst ${group}_nand2_0]
    puts "spares_bad: removing [$inst getName]"
    odb::dbInst_destroy $inst
  }
  connected {
    # Move one spare input from its tie onto the net of a placed flop's output.
    set inst [$block findInst ${group}_nand2_1]
    set signal ""
    foreach other [$block getInsts] {
      if {[string match SDFH* [[$other getMaster] getName]] && ![string match spare_* [$other getName]]
          && [[$other findITerm QN] getNet] ne "NULL"} {
        set signal [[$other findITerm QN] getNet]
        break
      }
    }
    set input [$inst findITerm A]
    $input disconnect
    $input connect $signal
    puts "spares_bad: [$inst getName]/A connected to [$signal getName]"
  }
  group {
    # remove a whole group
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match ${group}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "spares_bad: removed $removed cells of $group"
  }
  default {
    error "spares_bad: unknown case $::env(SPARE_BAD)"
  }
}
# hold the rest of the group as the flow does
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]] && ![string match *_dff_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
write_db $::env(SPARE_BAD_DB)
