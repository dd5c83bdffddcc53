# The constraints are written for one mode at a time, resolved against the routed design, so that the hand-off
# SDC needs neither the sign-off procedures nor the mode variable.
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(MODE_SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(MODE_SDC_ODB)
read_spef $::env(MODE_SDC_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE_SDC_MODE)
source $::env(MODE_SDC_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
if {![file size $::env(MODE_SDC_OUT)]} {
  error "write_mode_sdc: $::env(MODE_SDC_OUT) is empty"
}
