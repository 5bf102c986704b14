# Clock arrivals of one level at one corner

# Load one corner only, because with several loaded the fast corner takes slow delays.
set corner $::env(ARRIVAL_CORNER)
foreach library $::env(ARRIVAL_LIBS) {
  read_liberty $library
}
foreach lef $::env(ARRIVAL_LEFS) {
  read_lef $lef
}
read_def $::env(ARRIVAL_DEF)
read_spef $::env(ARRIVAL_SPEF)
puts "arrivals: $::env(ARRIVAL_TOP) at $corner"

# time the final layout under the functional SDC, after the tree
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)

# Record each clock's arrival at the register that the SDC's at_mean_arrival takes as its
# reference, early and late, as the port budgets of the sign-off SDC count from it.
set arrivals [open $::env(ARRIVAL_OUT) w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set words [at_mean_arrival $clock_name]
  if {![dict exists $words -reference_pin]} {
    error "arrivals: $clock_name has no reference register"
  }
  set reference [dict get $words -reference_pin]
  set pin_name [get_full_name $reference]
  with_output_to_variable text [list report_arrival -digits 6 $reference]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "arrivals: no arrival of $clock_name at $pin_name"
  }
  puts $arrivals [format "%s %s %.1f %.1f %s" $clock_name $corner $early $late $pin_name]
  puts [format "arrivals: %s arrives at %s at %.1f to %.1f ps" $clock_name $pin_name $early $late]
}
close $arrivals
puts "arrivals: done"
