set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc project_path {path} {
  return [file normalize [file join $::root $path]]
}

proc fail {text} {
  puts "view compare: $text"
  exit 1
}

# source, corner and inputs
set source [setting COMPARE_SOURCE ""]
set corner [setting COMPARE_CORNER ""]
if {$source ni {view flat} || $corner ni {slow fast}} {
  fail "set COMPARE_SOURCE to view or flat and COMPARE_CORNER to slow or fast"
}
set process [dict get {slow SS fast FF} $corner]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set bank_results build/iq_bank/orfs/results/asap7/iq_bank/eco
set top_results build/bauxite_iq/results/asap7/bauxite_iq/base
set views [project_path [setting COMPARE_VIEWS build/bauxite_iq/bank]]
set top_netlist [project_path [setting COMPARE_TOP_NETLIST $top_results/6_final.v]]
set top_spef [project_path [setting COMPARE_TOP_SPEF $top_results/6_final.spef]]
set bank_netlist [project_path [setting COMPARE_BANK_NETLIST $bank_results/6_final.v]]
set bank_spef [project_path [setting COMPARE_BANK_SPEF $bank_results/6_final.spef]]
set sdc [project_path constraints/bauxite_iq.sdc]
set out [project_path [setting COMPARE_OUT build/own/views]]
set bank_names {u_bank0 u_bank1 u_bank2 u_bank3}
sta::set_thread_count [setting COMPARE_THREADS 2]
file mkdir $out

# bank pin groups by port name
set groups {
  wakeup        {tag_near_* gnt_valid*}
  nomination    {nom_*}
  payload_write {wr_payload*}
  payload_read  {rd_*}
  dispatch      {wr_valid wr_port* wr_lat* wr_rob* wr_dst* wr_src*}
  flush_far     {fl_* tag_far_*}
  reset_enable  {rst_n en}
  counts        {fr_count* occ_count*}
}

# libraries
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$date.lib*]
    if {[llength $found] != 1} {
      fail "library ${family}_${vt}VT_$process: [llength $found] files found"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
set inputs [list $top_netlist $top_spef]
if {$source eq "view"} {
  lappend inputs $views/iq_bank_$corner.lib
} else {
  lappend inputs $bank_netlist $bank_spef
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {$source eq "view"} {
  read_liberty $views/iq_bank_$corner.lib
}
set_cmd_units -time ps -capacitance fF

# netlists and parasitics
read_verilog $top_netlist
if {$source eq "flat"} {
  read_verilog $bank_netlist
}
if {[catch {link_design -no_black_boxes bauxite_iq} linked] || !$linked} {
  fail "bauxite_iq does not link"
}
proc read_parasitics {} {
  read_spef $::top_spef
  if {$::source eq "flat"} {
    foreach bank $::bank_names {
      read_spef -path $bank $::bank_spef
    }
  }
}
read_parasitics

# constraints as sign-off reads them; the SPEF is read again because the SDC asks for arrivals before set_load
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set here [pwd]
cd $root
source $sdc
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# worst setup and hold through each group of bank pins, and the worst path of each group
set table [open $out/${source}_$corner.tsv w]
set paths $out/${source}_$corner.paths
file delete $paths
foreach {group patterns} $groups {
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set worst_bank ""
    foreach bank $bank_names {
      set pins [get_pins [lmap pattern $patterns {string cat $bank/ $pattern}]]
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        fail "$group of $bank has no $check path"
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      puts $table [join [list $source $corner $group $bank $check [format %.1f $slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
      if {$worst_bank eq "" || $slack < $worst_slack} {
        set worst_bank $bank
        set worst_slack $slack
        set worst_pins $pins
      }
    }
    set channel [open $paths a]
    puts $channel "\n$group $check, worst in $worst_bank"
    close $channel
    report_checks -through $worst_pins -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
  }
}
close $table
puts "view compare: $source $corner written to $out/${source}_$corner.tsv"
