# SRAM clocks before the tree

# The tree builder would put the SRAMs on a short macro branch, clocked well ahead of their
# registers, so their clock pins are taken off the clock net here and hung on a leaf after.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in {fakeram7_64x256 fakeram_256x128}} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins $pin
    $pin disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
