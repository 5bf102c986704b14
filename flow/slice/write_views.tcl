# Slice abstract and timing views

# Each corner's view is written in a session of its own, because with several corners loaded
# the fast view takes the slow corner's clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(SLICE_VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The views' SDC has no driving cells, which the model would add to every arc from the clock.
set ::clock_tree_built 1
read_sdc $::env(SLICE_VIEWS_SDC)

# A placed database has no tree and no extraction yet, so its view takes estimated wires.
if {$::env(SLICE_VIEW_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SLICE_VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# The model would count the clock's source latency into its arcs.
set_clock_latency -source 0 [all_clocks]

# name the views after the block
set name [[ord::get_db_block] getName]
set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -corner $view_corner -library_name ${name}_$view_corner $views/${name}_$view_corner.lib
puts "write_views: $views/${name}_$view_corner.lib"
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  puts "write_views: $views/$name.lef"
}
