# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and edge rows
# rails, m5 and m6 straps as in the kit's own grid. the m7 straps follow after the grid, with the reserved tracks
define_pdn_grid -name cells -voltage_domains CORE -pins M9
add_pdn_stripe -grid cells -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cells -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cells -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cells -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid cells -layer M8 -width 1.6 -spacing 6.4 -pitch 16.0 -offset 4.0 -starts_with POWER
add_pdn_stripe -grid cells -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -starts_with POWER
add_pdn_connect -grid cells -layers {M1 M2}
add_pdn_connect -grid cells -layers {M2 M5}
add_pdn_connect -grid cells -layers {M5 M6}
add_pdn_connect -grid cells -layers {M8 M9} -cut_pitch 0.114

# slices
# the data macros draw most of the current, so m8 is twice as dense over the slice rows
define_pdn_grid -name slices -voltage_domains CORE -macro -cells l1d_slice -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -starts_with POWER
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114
