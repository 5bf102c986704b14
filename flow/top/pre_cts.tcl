# SRAM clocks before the tree

source [file join [file dirname [info script]] ../common/clock_tree.tcl]

# take the SRAMs' clock gates off the clock net
set ::sram_clock_pins [take_macro_gates {fakeram7_64x256 fakeram_256x128} ICGx4_ASAP7_75t_R]
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock gates taken off the tree"

# hold the legalized spares in place
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
