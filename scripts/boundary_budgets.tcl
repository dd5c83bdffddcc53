# The bank's port budgets against the strip timed flat at the slow corner in func: for each pin group, the latest
# arrival at the first cell inside the bank (inputs) or at the bank's driver (outputs) and the earliest required
# time there, both after the bank's mean register clock.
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

set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set bank_results build/iq_bank/orfs/results/asap7/iq_bank/base
set top_results build/bauxite_iq/results/asap7/bauxite_iq/base
set bank_netlist [project_path [setting FLAT_BANK_NETLIST $bank_results/6_final.v]]
set top_netlist [project_path [setting FLAT_TOP_NETLIST $top_results/6_final.v]]
set top_spef [project_path [setting FLAT_TOP_SPEF $top_results/6_final.spef]]
set bank_spef [project_path [setting FLAT_BANK_SPEF $bank_results/6_final.spef]]
set bank_sdc [project_path [setting BUDGET_BANK_SDC constraints/iq_bank.sdc]]
set report [project_path [setting BUDGET_REPORT build/own/budgets/slow_func.rpt]]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
sta::set_thread_count [setting FLAT_THREADS 4]

# budgets as the bank's constraints set them in func, read by a stub interpreter
set reader [interp create]
$reader eval {
  set ::budget {}
  set ::env(SIGNOFF_MODE) func
  proc get_ports {args} { return [lindex $args end] }
  proc all_inputs {args} { return {} }
  proc all_outputs {args} { return {} }
  proc at_mean_arrival {args} { return {} }
  proc record {kind arguments} {
    if {[lsearch -exact $arguments -max] < 0} return
    set value [lindex $arguments [expr {[lsearch -exact $arguments -max] + 1}]]
    foreach pattern [lindex $arguments end] {
      dict set ::budget $pattern [list $kind $value]
    }
  }
  proc set_input_delay {args} { record input $args }
  proc set_output_delay {args} { record output $args }
  proc source {args} {}
  proc unknown {args} { return {} }
}
$reader eval [list set ::env(SIGNOFF_MODE) func]
set channel [open $bank_sdc]
$reader eval [read $channel]
close $channel
set port_budgets [$reader eval {set ::budget}]
set clock_period [$reader eval {set clk_period}]
interp delete $reader
if {![dict size $port_budgets]} {
  error "boundary budgets: no port delays read from $bank_sdc"
}

# a pin's budget, the time after the mean register clock by which the data is at the pin
proc budget_of {port} {
  set found ""
  dict for {pattern entry} $::port_budgets {
    if {[string match $pattern $port]} {
      lassign $entry kind value
      set found [expr {$kind eq "input" ? $value : $::clock_period - $value}]
    }
  }
  return $found
}

# the flat strip
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_$date.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
set_cmd_units -time ps -capacitance fF
read_verilog $top_netlist
read_verilog $bank_netlist
link_design -no_black_boxes bauxite_iq
read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [project_path constraints/bauxite_iq.sdc]
set_propagated_clock [all_clocks]

proc number {value} {
  expr {[string is double -strict $value] ? $value : ""}
}

# mean late clock arrival at each bank's registers
foreach bank $banks {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $bank/* $name]} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set value [number [get_property $pin arrival_max_rise]]
    if {$value eq ""} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  if {!$count} {
    error "boundary budgets: no clocked registers in $bank"
  }
  set mean($bank) [expr {$sum / $count}]
}

set groups {
  tag_near_tag in {tag_near_tag*}
  tag_near_valid in {tag_near_valid*}
  wr_src,wr_valid in {wr_src* wr_valid}
  wr_rest in {wr_port* wr_lat* wr_rob* wr_dst*}
  wr_payload in {wr_payload*}
  gnt_valid in {gnt_valid*}
  tag_far,fl,en,rst_n in {tag_far_* fl_* en rst_n}
  nom out {nom_*}
  rd out {rd_*}
  counts out {fr_count* occ_count*}
}

set unloaded {}
set lines {}
lappend lines [format "%-20s %-4s %5s %7s %8s %9s %8s %9s %8s" group dir pins budget arrival required driver receiver setup]
foreach {group dir patterns} $groups {
  set arrivals {}
  set required {}
  set setups {}
  set budgets {}
  set pin_count 0
  foreach bank $banks {
    foreach pin [get_pins [lmap pattern $patterns {string cat $bank/ $pattern}]] {
      if {$bank eq [lindex $banks 0]} {
        incr pin_count
      }
      set port [lindex [split [get_full_name $pin] /] end]
      set budget [budget_of $port]
      if {$budget eq ""} {
        error "boundary budgets: no budget for $port"
      }
      dict set budgets $budget 1
      set points {}
      # the net inside the bank carries the pin's name
      set inner [string map {[ \[ ] \]} [get_full_name $pin]]
      set nets [concat [get_nets -quiet $inner] [get_nets -quiet -of_objects $pin]]
      foreach other [get_pins -quiet -of_objects $nets] {
        if {[get_property $other is_hierarchical]} continue
        if {![string match $bank/* [get_full_name $other]]} continue
        set direction [sta::pin_direction $other]
        if {($dir eq "in" && $direction eq "input") || ($dir eq "out" && $direction eq "output")} {
          lappend points $other
        }
      }
      if {![llength $points]} {
        lappend ::unloaded [get_full_name $pin]
        continue
      }
      foreach point $points {
        foreach transition {rise fall} {
          set arrival [number [get_property $point arrival_max_$transition]]
          set slack [number [get_property $point slack_max_$transition]]
          if {$arrival eq "" || $slack eq ""} continue
          set arrival [expr {$arrival - $mean($bank)}]
          lappend arrivals $arrival
          lappend required [expr {$arrival + $slack}]
          lappend setups $slack
        }
      }
    }
  }
  if {[dict size $budgets] != 1} {
    error "boundary budgets: group $group has budgets [dict keys $budgets]"
  }
  if {![llength $arrivals]} {
    error "boundary budgets: group $group has no timed pin"
  }
  set budget [lindex [dict keys $budgets] 0]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$required]
  lappend lines [format "%-20s %-4s %5d %7.0f %8.1f %9.1f %8.1f %9.1f %8.1f" $group $dir $pin_count $budget \
    $latest $earliest [expr {$budget - $latest}] [expr {$earliest - $budget}] [tcl::mathfunc::min {*}$setups]]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "bank port budgets against the flat strip, slow corner, func"
puts $channel "top netlist  $top_netlist"
puts $channel "bank netlist $bank_netlist"
puts $channel "mean register clock (ps)  [join [lmap bank $banks {format "%s %.1f" $bank $mean($bank)}] {, }]"
puts $channel ""
puts $channel [join $lines \n]
puts $channel ""
puts $channel "All figures in ps after the bank's mean register clock, over the four banks: latest arrival and earliest"
puts $channel "required time at the first cell inside the bank (inputs) or at the bank's driver (outputs). Driver is the"
puts $channel "sending side's margin (budget less arrival), receiver that of the receiving side (required less budget)."
puts $channel "Setup is the worst slack at the group's pins."
puts $channel "Pins with no cell behind them in the bank: [expr {[llength $unloaded] ? [join $unloaded {, }] : "none"}]"
close $channel
puts [join $lines \n]
