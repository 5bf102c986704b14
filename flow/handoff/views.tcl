# Hand-off views of one level

# One corner is loaded in each session, because with several loaded the fast model takes
# the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(HANDOFF_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set name [[ord::get_db_block] getName]
set out $::env(HANDOFF_DIR)
puts "handoff: $name at $view_corner"

# time the final layout as the given SDC asks, after the tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# The model would count the clocks' source latency into its arcs.
set_clock_latency -source 0 [all_clocks]

# write the timing model and, once, the abstract
if {$::env(HANDOFF_MODEL)} {
  file mkdir $out/views
  write_timing_model -corner $view_corner -library_name ${name}_$view_corner $out/views/${name}_$view_corner.lib
  puts "handoff: $out/views/${name}_$view_corner.lib"
  if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
    puts "handoff: $::env(HANDOFF_ABSTRACT)"

    # The keep-out is the M7 obstruction that a placement blockage covers exactly. Its
    # corners go out relative to the die's lower left, which is the abstract's origin.
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set squares {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne "M7"} { continue }
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {$corners eq [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]} {
          lappend squares $corners
        }
      }
    }
    if {[llength $squares] != 1} {
      error "handoff: [llength $squares] M7 obstructions with a placement blockage, expected one keep-out"
    }
    lassign [lindex $squares 0] x0 y0 x1 y1
    set keepout [list [expr {double($x0 - [$die xMin]) / $dbu}] [expr {double($y0 - [$die yMin]) / $dbu}] \
      [expr {double($x1 - [$die xMin]) / $dbu}] [expr {double($y1 - [$die yMin]) / $dbu}]]
    set file [open $::env(HANDOFF_KEEPOUT) w]
    puts $file "keepout $keepout"
    close $file
    puts "handoff: keep-out $keepout in $::env(HANDOFF_KEEPOUT)"
  }
}

# write the netlist with and without the physical-only cells
if {$view_corner eq "slow"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} { set signal 1 }
      }
      if {!$signal} { lappend physical [$master getName] }
    }
  }
  file mkdir $out/netlist
  write_verilog -remove_cells $physical $out/netlist/$name.v
  write_verilog $out/netlist/${name}_physical.v
  puts "handoff: $out/netlist/$name.v without [llength $physical] physical-only masters"
}
