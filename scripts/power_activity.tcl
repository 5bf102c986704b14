# Power from simulated activity

foreach name {POWER_LIBS POWER_ODB POWER_SPEF POWER_ACTIVITY POWER_CLOCKS POWER_OUT} {
    if {![info exists ::env($name)]} {
        puts "power_activity: FAIL, $name is not set"
        exit 1
    }
}

# read the layout and its parasitics
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm

# clocks and ports
foreach {port period} $::env(POWER_CLOCKS) {
    create_clock -name $port -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 0.010 [all_outputs]

# read the activity of each net
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string match "net\t*" $line]} continue
    lassign [split $line \t] net toggles density duty
    dict set activity $net [list [expr {$density * 1e-9}] $duty]
}
close $file
puts "power_activity: [dict size $activity] nets read from $::env(POWER_ACTIVITY)"

# annotate every pin of each net, and input ports
set annotated 0
set missing {}
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} continue
    if {![dict exists $activity $name]} {
        lappend missing $name
        continue
    }
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated [llength $pins]
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[get_property $port direction] eq "input" && [dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}
puts "power_activity: $annotated pins annotated, [llength $missing] nets with pins have no activity"
if {[llength $missing] > 0} {
    puts "power_activity: FAIL, no activity for [lrange $missing 0 9]"
    exit 1
}

# write the instance table
report_power
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "power_activity: instance table written to $::env(POWER_OUT)"
puts "power_activity: PASS"
