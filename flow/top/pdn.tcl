# Top power grid

# supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The bumps stand on a 50 um grid from (25, 25), VDD and VSS alternating. Each bump row and
# column gets a VDD strap 3 um below or west of it and a VSS strap 2 um above or east, so that
# every bump lands on a strap of its own net. The M8 and M9 pairs repeat every 10 um, five to a
# bump pitch, at 2.0 um, the widest that M8 takes, because M8 and M9 carry no signals and
# coarser meshes left 2.95% (1.6 um every 12.5 um) and 2.36% (2.0 um every 12.5 um) of drop.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set bump_pitch 50.0
set mesh_pitch [expr {$bump_pitch / 5}]
set mesh_width 2.0
set mesh_spacing [expr {5.0 - $mesh_width}]
set mesh_x [expr {fmod(25.0 - 3.0 - $core_x0, $mesh_pitch)}]
set mesh_y [expr {fmod(25.0 - 3.0 - $core_y0, $mesh_pitch)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TOP_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_y -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_x -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 vias as the DRC deck asks; pdngen's default array is too dense there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# Space the M8 to M9 vias, or the via arrays break the wide-metal rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their rails are on M4, under the core's M5 straps. pdn_vias.tcl checks these vias
# once pdngen has built them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# slices: their M6 straps meet the top's M7
define_pdn_grid -name slice -voltage_domains CORE -macro -cells pmsc_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
