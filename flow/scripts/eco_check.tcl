source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "eco_check: one corner a session, as in sign-off, not '$corner'"
}
foreach name {ECO_CHECK_ODB ECO_CHECK_SPEF ECO_SDC} {
  if {![file readable $::env($name)]} {
    error "eco_check: $name $::env($name) cannot be read"
  }
}
read_db $::env(ECO_CHECK_ODB)
read_spef -corner $corner $::env(ECO_CHECK_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set setup [sta::worst_slack -scene $corner -max]
set hold [sta::worst_slack -scene $corner -min]
set hold_misses [sta::endpoint_violation_count min]
set figures [format "%s setup %.2f hold %.2f hold_misses %d" $corner $setup $hold $hold_misses]
puts "eco_check: $figures"
set file [open $::env(ECO_CHECK_FIGURES) w]
puts $file $figures
close $file

if {![env_var_exists_and_non_empty ECO_CHECK_BEFORE]} {
  exit 0
}

# the repaired database against the one it came from
set file [open $::env(ECO_CHECK_BEFORE)]
set before [gets $file]
close $file
if {![regexp {^(\S+) setup (\S+) hold (\S+) hold_misses (\d+)$} $before -> before_corner before_setup before_hold]
    || $before_corner ne $corner} {
  error "eco_check: cannot read the figures before the ECO, '$before'"
}
# both sides at the 0.01 ps that the figures file keeps, so that an unchanged database compares equal
set setup [format %.2f $setup]
set hold [format %.2f $hold]
set failed 0
if {$hold < $::env(ECO_CHECK_HOLD)} {
  puts [format "eco_check: FAIL %s hold %.2f ps after the ECO, below %s ps, %d endpoints below zero" $corner $hold \
    $::env(ECO_CHECK_HOLD) $hold_misses]
  set failed 1
}
# A loss of setup fails unless the corner keeps at least ECO_SETUP_KEEP ps after the ECO: an ECO that routes the
# level again moves every corner by a few tenths of a picosecond, which matters only where the corner binds.
set keep [expr {[env_var_exists_and_non_empty ECO_SETUP_KEEP] ? $::env(ECO_SETUP_KEEP) : "inf"}]
if {$setup < $before_setup - $::env(ECO_SETUP_LOSS) && ($keep eq "inf" || $setup < $keep)} {
  puts [format "eco_check: FAIL %s setup %.2f ps after the ECO, %.2f ps before, below the %s ps kept" $corner \
    $setup $before_setup $keep]
  set failed 1
}
puts [format "eco_check: %s setup %.2f to %.2f ps, hold %.2f to %.2f ps" $corner $before_setup $setup $before_hold $hold]
if {$failed} {
  exit 1
}
