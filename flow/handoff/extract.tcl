# Parasitics of one level for the hand-off

# read the routed layout
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
puts "extract: [[ord::get_db_block] getName]"

# Give the cut layers the platform's via resistances, which the technology LEF lacks, as
# sign-off does. setRC.tcl gives them in kilohms.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000}]
    incr cuts
  }
}
close $rc
if {!$cuts} {
  error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "extract: $cuts cut layers take the platform's via resistance"

# extract with the platform's rules, which have one corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: done"
