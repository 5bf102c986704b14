# Hand-off SDC on its own netlist

# read both corners and the level's final netlist
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(CHECK_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef -corner slow $::env(CHECK_SPEF_SLOW)
read_spef -corner fast $::env(CHECK_SPEF_FAST)

# The markers bound what the SDC reader printed, and the check judges that part alone.
puts "check_sdc: reading $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "check_sdc: error $message"
  exit 1
}
puts "check_sdc: read"

# report the slack as a figure, which the check does not judge
set_propagated_clock [all_clocks]
puts "check_sdc: setup at slow"
report_checks -path_delay max -scenes slow -format slack_only -digits 1
puts "check_sdc: hold at fast"
report_checks -path_delay min -scenes fast -format slack_only -digits 1

# split out the port paths, whose delays the hand-off moved by the clock's arrival
puts "check_sdc: setup at slow from inputs"
report_checks -path_delay max -scenes slow -from [all_inputs -no_clocks] -format slack_only -digits 1
puts "check_sdc: hold at fast from inputs"
report_checks -path_delay min -scenes fast -from [all_inputs -no_clocks] -format slack_only -digits 1
puts "check_sdc: setup at slow to outputs"
report_checks -path_delay max -scenes slow -to [all_outputs] -format slack_only -digits 1
puts "check_sdc: hold at fast to outputs"
report_checks -path_delay min -scenes fast -to [all_outputs] -format slack_only -digits 1
puts "check_sdc: done"
