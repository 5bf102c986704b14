# Slice power grid

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the slice's supply pins, which the top reaches from its M7 straps. The
# straps are wider and denser than the platform's, because the worst drop lies in the vias from
# M6 down to the rails under busy cells.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The way macros carry their supplies on M4 bars across their width, under the M5 straps.
# pdn_vias.tcl redraws these vias once pdngen has built them.
define_pdn_grid -name ways -macro -cells fakeram7_256x32 -voltage_domains CORE -halo 1.08
add_pdn_connect -grid ways -layers {M4 M5}
