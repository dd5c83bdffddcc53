set reports $::env(REPORTS_DIR)

# slow corner alone
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# placed timing
report_tns > $reports/top_place_timing.rpt
report_wns >> $reports/top_place_timing.rpt
report_worst_slack -max >> $reports/top_place_timing.rpt
report_worst_slack -min >> $reports/top_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/top_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded >> $reports/top_place_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/top_place_timing.rpt

# where the spine's units were placed, by their registers
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set units {dispatch u_dispatch.* apb u_apb.* credit u_credit.* merge g_side*.u_merge.* tags g_side*.u_tag_delay.* \
  issue g_side*.u_issue.*}
set channel [open $reports/top_place_units.rpt w]
puts $channel [format "%-10s %6s %8s %8s %8s %8s" unit flops x_mean y_mean y_min y_max]
dict for {unit pattern} $units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    }
  }
  if {![llength $xs]} {
    error "top report: no registers of $unit"
  }
  set count [llength $xs]
  puts $channel [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $unit $count [expr {[tcl::mathop::+ {*}$xs] / $count}] \
    [expr {[tcl::mathop::+ {*}$ys] / $count}] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
close $channel

# congestion estimate
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $reports/top_place_congestion.rpt -congestion_iterations 10 -allow_congestion -verbose
