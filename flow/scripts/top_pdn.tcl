add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# spine: rails, its own M5 and M6 grid, and the M8 and M9 mesh over the whole strip
define_pdn_grid -name strip -voltage_domains CORE
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid strip -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid strip -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid strip -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
add_pdn_connect -grid strip -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks: stacked vias from M8 down to their M5 supply pins, two cuts tall so that their M6 and M7 landings leave the
# tracks under the M8 straps to the outer banks' nets
define_pdn_grid -macro -name bank -cells iq_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
