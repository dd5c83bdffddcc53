add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid; the M5 straps are the supply pins, where the top lands its stacked vias
define_pdn_grid -name bank -voltage_domains CORE -pins M5
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# a 4.32 um pitch crosses each 6.08 um wide macro with two pairs, and keeps the straps on the M5 track grid
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08 -extend_to_boundary
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# payload macros, their M4 stripes joined by the straps that cross them
define_pdn_grid -name payload -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid payload -layers {M4 M5}
