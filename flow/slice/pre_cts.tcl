# Way macro clocks before the tree

# The tree builder would give the macros a short tree of their own, about 170 ps ahead of the
# registers, so their clock pins are taken off the clock net here and put back on a leaf after.
set ::way_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set pin [$inst findITerm clk]
    lappend ::way_clock_pins $pin
    $pin disconnect
  }
}
puts "pre_cts: [llength $::way_clock_pins] macro clock pins taken off the tree"
