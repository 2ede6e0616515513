add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, sparse M5 and M6 straps, and the M8 and M9 mesh whose M9 straps are the pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 6.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so the mesh lands on the M5 straps through stacked vias. The
# deck wants the V6 and V8 cuts further apart than the default via arrays put them.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: dense M5 straps across their M4 supply pins, tied into the core grid's M6
define_pdn_grid -name memories -macro -cells $macro_cells -halo $macro_grid_halo -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width $m5_strap_width -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
