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
set bank_results build/iq_bank/orfs/results/asap7/iq_bank/eco
set top_results build/bauxite_iq/results/asap7/bauxite_iq/base
set bank_netlist [project_path [setting FLAT_BANK_NETLIST $bank_results/6_final.v]]
set top_netlist [project_path [setting FLAT_TOP_NETLIST $top_results/6_final.v]]
set top_spef [project_path [setting FLAT_TOP_SPEF $top_results/6_final.spef]]
set bank_spef [project_path [setting FLAT_BANK_SPEF $bank_results/6_final.spef]]
set top_sdc [project_path [setting FLAT_SDC constraints/bauxite_iq.sdc]]
set bank_sdc [project_path [setting BUDGET_BANK_SDC constraints/iq_bank.sdc]]
set report [project_path [setting BUDGET_REPORT build/own/budgets/slow_func.rpt]]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
sta::set_thread_count [setting FLAT_THREADS 4]

foreach file [list $bank_sdc $top_sdc $top_netlist $bank_netlist $top_spef $bank_spef] {
  if {![file readable $file]} {
    error "boundary budgets: $file cannot be read"
  }
}

# port delays and the reserve as the bank's constraints set them in func
source [project_path flow/scripts/top_budgets.tcl]
set bank_budgets [bank_port_budgets $bank_sdc]
set port_budgets [dict get $bank_budgets budgets]
set clock_period [dict get $bank_budgets period]
set input_slew [dict get $bank_budgets input_slew]

# a pin's direction and port delay, from the last matching constraint
proc budget_of {port} {
  set found ""
  dict for {pattern entry} $::port_budgets {
    if {[string match $pattern $port]} {
      set found $entry
    }
  }
  return $found
}

# the flat strip
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_$date.lib*]
    if {[llength $found] != 1} {
      error "boundary budgets: library ${family}_${vt}VT_SS, [llength $found] files found"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
set_cmd_units -time ps -capacitance fF
read_verilog $top_netlist
read_verilog $bank_netlist
if {[catch {link_design -no_black_boxes bauxite_iq} linked] || !$linked} {
  error "boundary budgets: bauxite_iq does not link"
}
read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}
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
  tag_far in {tag_far_*}
  fl in {fl_*}
  en in {en}
  rst_n in {rst_n}
  nom out {nom_*}
  rd out {rd_*}
  counts out {fr_count* occ_count*}
}

# every bank pin but clk and the scan ports in a group
set grouped {}
foreach {group dir patterns} $groups {
  foreach pattern $patterns {
    lappend grouped $pattern
  }
}
foreach pin [get_pins [lindex $banks 0]/*] {
  set port [lindex [split [get_full_name $pin] /] end]
  if {$port eq "clk" || [string match scan_* $port]} continue
  set matched 0
  foreach pattern $grouped {
    if {[string match $pattern $port]} {
      set matched 1
      break
    }
  }
  if {!$matched} {
    error "boundary budgets: bank pin $port is in no group"
  }
}

set failures {}
set lines {}
lappend lines [format "%-16s %-4s %5s %6s %6s %8s %7s %9s %7s %7s %6s  %s" \
  group dir pins delay limit arrival spine required bank slack slew result]
foreach {group dir patterns} $groups {
  set arrivals {}
  set required {}
  set slacks {}
  set slews {}
  set reserves {}
  set delays {}
  set pin_count 0
  foreach bank $banks {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $bank/ $pattern}]]
    if {![llength $pins]} {
      error "boundary budgets: $bank has no pin of group $group"
    }
    foreach pin $pins {
      if {$bank eq [lindex $banks 0]} {
        incr pin_count
      }
      set port [lindex [split [get_full_name $pin] /] end]
      set budget [budget_of $port]
      if {$budget eq ""} {
        error "boundary budgets: no port delay for $port in $bank_sdc"
      }
      lassign $budget kind value
      if {$kind ne [dict get {in input out output} $dir]} {
        error "boundary budgets: $port has an $kind delay, group $group is $dir"
      }
      dict set delays $value 1
      dict set reserves [port_reserve $bank_budgets $port] 1

      # the net inside the bank carries the pin's name
      set points {}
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
        error "boundary budgets: [get_full_name $pin] has no cell behind it in the bank"
      }
      foreach point $points {
        set timed 0
        foreach transition {rise fall} {
          set arrival [number [get_property $point arrival_max_$transition]]
          set slack [number [get_property $point slack_max_$transition]]
          if {$arrival eq "" || $slack eq ""} continue
          incr timed
          set arrival [expr {$arrival - $mean($bank)}]
          lappend arrivals $arrival
          lappend required [expr {$arrival + $slack}]
          lappend slacks $slack
          if {$dir eq "in"} {
            set slew [number [get_property $point slew_max_$transition]]
            if {$slew eq ""} {
              error "boundary budgets: no slew at [get_full_name $point]"
            }
            lappend slews $slew
          }
        }
        if {!$timed} {
          error "boundary budgets: no timed path through [get_full_name $point]"
        }
      }
    }
  }
  if {[dict size $delays] != 1} {
    error "boundary budgets: group $group has port delays [dict keys $delays]"
  }
  if {[dict size $reserves] != 1} {
    error "boundary budgets: group $group has reserves [dict keys $reserves]"
  }
  set delay [lindex [dict keys $delays] 0]
  set reserve [lindex [dict keys $reserves] 0]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$required]

  # The reserve is kept for what flat timing costs beyond the bank's own check. An input must arrive by its delay
  # less the reserve, and an output must leave the bank its share plus the reserve. Inputs are judged at the first
  # cell inside the bank, so the bank's wire from its pin counts against the spine.
  if {$dir eq "in"} {
    set limit [expr {$delay - $reserve}]
    set spine_margin [expr {$limit - $latest}]
    set bank_margin [expr {$earliest - $delay}]
  } else {
    set share [expr {$clock_period - $delay}]
    set limit [expr {$share + $reserve}]
    set spine_margin [expr {$earliest - $limit}]
    set bank_margin [expr {$share - $latest}]
  }
  # the reserve pays for input slew only up to the bound
  set worst_slew [expr {[llength $slews] ? [format %.1f [tcl::mathfunc::max {*}$slews]] : "-"}]
  set result PASS
  if {$spine_margin < 0} {
    set result FAIL
    lappend failures [format "%s %.1f ps" $group $spine_margin]
  }
  if {$dir eq "in" && $worst_slew > $input_slew} {
    set result FAIL
    lappend failures [format "%s slew %.1f ps over %s" $group $worst_slew $input_slew]
  }
  lappend lines [format "%-16s %-4s %5d %6.0f %6.0f %8.1f %7.1f %9.1f %7.1f %7.1f %6s  %s" $group $dir $pin_count \
    $delay $limit $latest $spine_margin $earliest $bank_margin [tcl::mathfunc::min {*}$slacks] $worst_slew $result]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "spine side of the bank port budgets, flat strip, slow corner, func"
puts $channel "top netlist  $top_netlist"
puts $channel "bank netlist $bank_netlist"
puts $channel "bank constraints $bank_sdc, boundary_input_slew $input_slew ps"
puts $channel "mean register clock (ps)  [join [lmap bank $banks {format "%s %.1f" $bank $mean($bank)}] {, }]"
puts $channel ""
puts $channel [join $lines \n]
puts $channel ""
puts $channel "Times in ps after the bank's mean register clock, over the four banks, at the first cell inside the bank"
puts $channel "(inputs) or at the bank's driver (outputs). Delay is the bank's port delay. For an input, limit is the"
puts $channel "latest arrival allowed to the spine (delay less the reserve), spine is limit less arrival and bank is"
puts $channel "required less delay. For an output, limit is the earliest required time allowed to the spine (bank share"
puts $channel "plus the reserve), spine is required less limit and bank is share less arrival. Slack is the worst flat"
puts $channel "setup slack at the group's pins. Slew is the worst at the first cells behind an input group's pins, held"
puts $channel "to boundary_input_slew."
puts $channel ""
puts $channel "result [expr {[llength $failures] ? "FAIL, [join $failures {, }]" : "PASS"}]"
close $channel
puts [join $lines \n]
if {[llength $failures]} {
  puts "boundary budgets: FAIL, the spine misses [join $failures {, }]; report $report"
  exit 1
}
puts "boundary budgets: PASS, report $report"
