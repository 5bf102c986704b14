# Way macro clocks before the tree

source [file join [file dirname [info script]] ../common/clock_tree.tcl]

# take the way macros' clock gates off the clock net
set ::way_clock_pins [take_macro_gates {fakeram7_256x32} ICGx4_ASAP7_75t_R]
puts "pre_cts: [llength $::way_clock_pins] macro clock gates taken off the tree"

# hold the legalized spares in place
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
