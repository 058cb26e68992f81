add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps
define_pdn_grid -name slice -voltage_domains CORE
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# macros
# the macros' supply pins are M4 bars across their width. a tag macro is only 6 um wide, so the macro
# grid draws its own M5 straps at 2.16 um to reach both nets on every macro.
define_pdn_grid -name data_macros -macro -cells fakeram_256x128 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid data_macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid data_macros -layers {M4 M5}

# a tag macro crosses only two M6 groups of each net, and its current was found to drop 1% through the
# single-cut vias of three straps. its straps stand twice as dense, which halves that.
define_pdn_grid -name tag_macros -macro -cells fakeram_32x46 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid tag_macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tag_macros -layers {M4 M5}
