set started [clock milliseconds]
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

# corner and mode
set corner [setting FLAT_CORNER ""]
set mode [setting SIGNOFF_MODE ""]
if {$corner ni {slow typ fast} || $mode ni {func shift}} {
  puts "flat timing: set FLAT_CORNER to slow, typ or fast and SIGNOFF_MODE to func or shift"
  exit 2
}
set process [dict get {slow SS typ TT fast FF} $corner]

# inputs
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set bank_results build/iq_bank/orfs/results/asap7/iq_bank/eco
set top_results build/bauxite_iq/results/asap7/bauxite_iq/base
set bank_netlist [project_path [setting FLAT_BANK_NETLIST $bank_results/6_final.v]]
set top_netlist [project_path [setting FLAT_TOP_NETLIST $top_results/6_final.v]]
set sdc [project_path [setting FLAT_SDC constraints/bauxite_iq.sdc]]
set latency_file [project_path [setting FLAT_LATENCY build/bauxite_iq/bank/iq_bank_${corner}_latency.txt]]
set out [project_path [setting FLAT_OUT build/own/flat]]
set threads [setting FLAT_THREADS 4]
set bank_names {u_bank0 u_bank1 u_bank2 u_bank3}
set macro_cell fakeregfile_32x46
set macro_clock_pins {rclk wclk}

# one SPEF a level serves every corner, since ASAP7 has one extraction rule set
set top_spef [setting FLAT_TOP_SPEF $top_results/6_final.spef]
set bank_spefs [setting FLAT_BANK_SPEFS [join [lmap bank $bank_names {string cat $bank = $bank_results/6_final.spef}]]]

# the specification's limits, in ps and for the hold buffers in percent of the cell area
set insertion_limit 595
set skew_limit 100
set agreement_limit 15
set hold_share_limit 10

file mkdir $out
set report $out/${corner}_$mode.rpt
file delete $report
set summary {}
set misses {}
set path_reports {}
proc line {text} {
  lappend ::summary $text
}
proc miss {text} {
  lappend ::misses $text
}
proc verdict {pass} {
  return [expr {$pass ? "pass" : "MISS"}]
}

proc finish {} {
  set result [expr {[llength $::misses] ? "FAIL, [llength $::misses] misses" : "PASS"}]
  set channel [open $::report w]
  puts $channel "flat timing of bauxite_iq, corner $::corner ($::process), mode $::mode"
  puts $channel ""
  foreach text $::summary {
    puts $channel $text
  }
  puts $channel ""
  if {[llength $::misses]} {
    puts $channel "misses"
    foreach text $::misses {
      puts $channel "  $text"
    }
    puts $channel ""
  }
  puts $channel "result $result"
  close $channel
  foreach {title command} $::path_reports {
    set channel [open $::report a]
    puts $channel "\n$title"
    close $channel
    {*}$command >> $::report
  }
  set seconds [expr {([clock milliseconds] - $::started) / 1000.0}]
  set channel [open $::report a]
  puts $channel [format "\nrun time %.0f s on %s threads" $seconds $::threads]
  close $channel
  foreach text $::summary {
    puts $text
  }
  foreach text $::misses {
    puts "miss: $text"
  }
  puts [format "flat timing: %s %s %s in %.0f s, report %s" $::corner $::mode $result $seconds $::report]
  exit [expr {[llength $::misses] ? 1 : 0}]
}

proc stop {text} {
  miss $text
  finish
}

sta::set_thread_count $threads
line "inputs"
line "  bank netlist     $bank_netlist"
line "  top netlist      $top_netlist"
line "  constraints      $sdc (SIGNOFF_MODE=$mode)"
line "  bank latency     $latency_file"
line "  top parasitics   [expr {$top_spef eq "none" ? "none" : [project_path $top_spef]}]"
if {$bank_spefs eq "none"} {
  line "  bank parasitics  none"
} else {
  foreach entry $bank_spefs {
    lassign [split $entry =] bank file
    line "  bank parasitics  $bank [project_path $file]"
  }
}
if {$top_spef eq "none" || $bank_spefs eq "none"} {
  miss "parasitics left out on purpose, so this run is a test and no sign-off result"
}

# libraries: the corner's standard cells, then the payload macro's typical view, which the SDC derates
set libraries {}
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$date.lib*]
    if {[llength $found] != 1} {
      stop "library ${family}_${vt}VT_$process: [llength $found] files found"
    }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries $platform/lib/NLDM/$macro_cell.lib
foreach library $libraries {
  if {![file exists $library]} {
    stop "library $library is missing"
  }
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF

# netlists; the top is read first so that the bank's netlist replaces any empty module that the top writes for it
foreach netlist [list $top_netlist $bank_netlist] {
  if {![file exists $netlist]} {
    stop "netlist $netlist is missing"
  }
  read_verilog $netlist
}
if {[catch {link_design -no_black_boxes bauxite_iq} linked] || !$linked} {
  stop "bauxite_iq does not link: a module or cell is missing (see the log)"
}

# the four banks
set found_banks [lsort [lmap instance [get_cells -quiet -filter "ref_name == iq_bank" *] {get_full_name $instance}]]
if {$found_banks ne $bank_names} {
  stop "bank instances are {$found_banks}, expected {$bank_names}"
}

# every leaf instance has a Liberty cell and every input pin a driver; each bank holds the same number of cells
set leaf_count 0
set unlinked {}
set floating {}
set bank_cells [dict create {*}[join [lmap bank $bank_names {list $bank 0}]]]
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  incr leaf_count
  set name [get_full_name $instance]
  if {[regexp {^(u_bank\d+)/} $name -> bank]} {
    dict incr bank_cells $bank
  }
  if {[get_property $instance liberty_cell] eq ""} {
    lappend unlinked $name
    continue
  }
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_pwr_gnd] || [sta::pin_direction $pin] ne "input"} continue
    set vertex [lindex [$pin vertices] 0]
    if {[$pin net] eq "NULL" || $vertex eq "NULL"} {
      lappend floating [get_full_name $pin]
      continue
    }
    set driven 0
    set edges [$vertex in_edge_iterator]
    while {!$driven && [$edges has_next]} {
      set driven [expr {[[$edges next] role] eq "wire"}]
    }
    $edges finish
    if {!$driven} {
      lappend floating [get_full_name $pin]
    }
  }
  $pins finish
}
set open_pins {}
foreach bank $bank_names {
  foreach pin [get_pins $bank/*] {
    if {[$pin net] eq "NULL"} {
      lappend open_pins [get_full_name $pin]
    }
  }
}
line ""
line "netlist"
line "  leaf instances                 $leaf_count"
dict for {bank cells} $bank_cells {
  line "  leaf instances in $bank      $cells"
}
line "  without a Liberty cell         [llength $unlinked]"
line "  undriven input pins            [llength $floating]"
line "  bank pins open in the top      [llength $open_pins]"
if {[llength $unlinked]} {
  miss "[llength $unlinked] instances without a Liberty cell, first [lrange $unlinked 0 4]"
}
if {[llength [lsort -unique [dict values $bank_cells]]] != 1 || [lindex [dict values $bank_cells] 0] == 0} {
  miss "the banks differ in leaf instance count or are empty: $bank_cells"
}
if {[llength $floating]} {
  miss "[llength $floating] leaf input pins with no driver, first [lrange $floating 0 4]"
}
if {[llength $open_pins]} {
  miss "[llength $open_pins] bank pins not connected in the top, first [lrange $open_pins 0 4]"
}

# parasitics: the top, then the bank's SPEF under each instance; a name that a SPEF can't find is a miss
set spef_instances {}
proc read_parasitics {path file} {
  if {![file exists $file]} {
    miss "parasitics $file are missing"
    return
  }
  set arguments [expr {$path eq "" ? [list $file] : [list -path $path $file]}]
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$arguments} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    miss "reading $file[expr {$path eq "" ? "" : " on $path"}] failed: $error"
    return
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  if {[llength $warnings]} {
    miss "[llength $warnings] messages reading $file[expr {$path eq "" ? "" : " on $path"}], first [lindex $warnings 0]"
  }
}
if {$top_spef ne "none"} {
  read_parasitics "" [project_path $top_spef]
}
if {$bank_spefs ne "none"} {
  foreach entry $bank_spefs {
    if {![regexp {^([^=]+)=(.+)$} $entry -> bank file]} {
      stop "FLAT_BANK_SPEFS entry '$entry' is not instance=file"
    }
    if {$bank ni $bank_names || $bank in $spef_instances} {
      stop "FLAT_BANK_SPEFS names $bank, which is not a bank or is given twice"
    }
    lappend spef_instances $bank
    read_parasitics $bank [project_path $file]
  }
}
foreach bank $bank_names {
  if {$bank ni $spef_instances} {
    miss "no parasitics given for $bank"
  }
}

# constraints as in sign-off: after the parasitics, with the tree built, so that port delays count from the mean
# clock arrival
if {![file exists $sdc]} {
  stop "constraints $sdc are missing"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Held at the port, scan_en would also reach the ICGs' SE pins, and OpenSTA then disables their clock arcs and
# times none of the gated flops. The shift run therefore holds each scan flop's SE pin at the value that the port
# gives it, and leaves scan_en free only into the ICGs, where its own input delay of half the shift period bounds
# it as a gating check.
set scan_enables {}
if {$mode eq "shift"} {
  set registers [dict create]
  foreach instance [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $instance] 1
  }
  set gate_enables {}
  foreach pin [get_pins -quiet -hierarchical */SE] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1}} continue
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      lappend scan_enables $pin $value
    } else {
      lappend gate_enables $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  foreach {pin value} $scan_enables {
    set_case_analysis $value $pin
  }
  line ""
  line "shift"
  line "  scan_en held at the SE pins of [expr {[llength $scan_enables] / 2}] scan flops, free into [llength $gate_enables] ICGs"
  if {![llength $scan_enables]} {
    miss "scan_en reaches no scan flop, so the shift run would judge no scan path"
  }
}
set clock [get_clocks clk]

sta::redirect_string_begin
set failed [catch {report_parasitic_annotation -report_unannotated} error]
set annotation [sta::redirect_string_end]
if {$failed} {
  stop "report_parasitic_annotation failed: $error"
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation gave no driver counts"
}

# a driver that drives no load, such as a balancing load cell of the tree or a spare tie output, has no net to
# extract; the pins listed for a net that is annotated in part are loads, and stay misses
set drivers {}
set idle 0
set regions [dict create top 0 {*}[join [lmap bank $bank_names {list $bank 0}]]]
foreach name [lmap text [regexp -all -inline -line {^\s+\S+.*$} $annotation] {string trim $text}] {
  set pin [get_pins -quiet $name]
  if {![llength $pin] && [llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin_error port [get_ports $name]]
  }
  if {[llength $pin] != 1} {
    stop "report_parasitic_annotation names $name, which is not found"
  }
  set loaded [expr {![$pin is_driver]}]
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {!$loaded && [$edges has_next]} {
    set loaded [expr {[[$edges next] role] eq "wire"}]
  }
  $edges finish
  if {!$loaded} {
    incr idle
    continue
  }
  lappend drivers $name
  set region top
  regexp {^(u_bank\d+)/} $name -> region
  dict incr regions $region
}
line ""
line "parasitics"
line "  unannotated drivers            $unannotated"
line "  partially annotated drivers    $partial"
line "  of these, driving no load      $idle"
line "  the other pins, by level       [join [lmap {region count} $regions {string cat $region " " $count}] ", "]"
if {[llength $drivers]} {
  miss "parasitics miss [llength $drivers] pins on nets with loads, first [join [lrange $drivers 0 2] ", "]"
}
if {$partial} {
  miss "parasitics cover $partial drivers' nets in part"
}

# clock sinks: flop clock pins and the macros' clock pins
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] ne $macro_cell} {
    lappend sinks $pin
  }
}
set macros [get_cells -hierarchical -filter "ref_name == $macro_cell" *]
foreach instance $macros {
  foreach name $macro_clock_pins {
    lappend sinks [get_pins [get_full_name $instance]/$name]
  }
}

# crossing paths: each bank's flops and macros to the spine's flops and outputs, the spine's flops and inputs to
# each bank's flops and macros, and bank to bank through a bank output
set register_starts [all_registers -clock_pins]
proc in_region {pins pattern} {
  return [lmap pin $pins {expr {[string match $pattern [get_full_name $pin]] ? $pin : [continue]}}]
}
set spine_starts [concat [all_inputs -no_clocks] [lmap pin $register_starts {
  expr {[string match u_bank*/* [get_full_name $pin]] ? [continue] : $pin}
}]]
set spine_ends [concat [all_outputs] [lmap pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
  expr {[string match u_bank*/* [get_full_name $pin]] ? [continue] : $pin}
}]]
set macro_inputs {}
foreach instance $macros {
  foreach pin [get_pins -of_objects $instance] {
    if {[sta::pin_direction $pin] eq "input" && [get_property $pin lib_pin_name] ni $macro_clock_pins} {
      lappend macro_inputs $pin
    }
  }
}
set register_ends [concat [all_registers -data_pins] [all_registers -async_pins] $macro_inputs]
set groups {}
set bank_starts {}
set bank_ends {}
foreach bank $bank_names {
  set starts [in_region $register_starts $bank/*]
  set ends [in_region $register_ends $bank/*]
  lappend bank_starts {*}$starts
  lappend bank_ends {*}$ends
  group_path -name ${bank}_to_spine -from $starts -to $spine_ends
  group_path -name spine_to_$bank -from $spine_starts -to $ends
  lappend groups ${bank}_to_spine spine_to_$bank
}
set bank_outputs [lmap pin [get_pins [lmap bank $bank_names {string cat $bank/*}]] {
  expr {[sta::pin_direction $pin] eq "output" ? $pin : [continue]}
}]

# slack; every miss is printed before the exit
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
line ""
line "slack (ps)"
line "  paths                 setup worst   setup tns   hold worst    hold tns  setup ends   hold ends    result"
line [format "  %-20s %12.1f %11.1f %12.1f %11.1f %11s %11s    %s" all $setup_worst $setup_tns $hold_worst $hold_tns - - \
  [verdict [expr {$setup_worst >= 0 && $hold_worst >= 0}]]]
if {$setup_worst < 0} {
  miss [format "setup slack %.1f ps, total %.1f ps" $setup_worst $setup_tns]
}
if {$hold_worst < 0} {
  miss [format "hold slack %.1f ps, total %.1f ps" $hold_worst $hold_tns]
}
lappend path_reports "worst setup path of each group" {report_checks -path_delay max -format full_clock -fields {slew cap fanout} -digits 1}
lappend path_reports "worst hold path of each group" {report_checks -path_delay min -format full_clock -fields {slew cap fanout} -digits 1}

set crossings {}
foreach group $groups {
  dict set crossings $group [list -path_group $group]
}
dict set crossings bank_to_bank [list -from $bank_starts -through $bank_outputs -to $bank_ends]
if {$mode eq "shift"} {
  set scan_inputs [lmap {pin value} $scan_enables {get_pins [get_full_name [$pin instance]]/SI}]
  dict set crossings scan_paths [list -to $scan_inputs]
}
set hold_figures {}
dict for {group selection} $crossings {
  set figures {}
  foreach side {max min} {
    set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      lappend figures "" "" 0
      continue
    }
    set total 0.0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    lappend figures [get_property [lindex $ends 0] slack] $total [llength $ends]
  }
  lassign $figures setup setup_total setup_count hold hold_total hold_count
  dict set hold_figures $group [list $hold $hold_count]
  if {$group eq "bank_to_bank" && $setup eq "" && $hold eq ""} {
    line [format "  %-20s %12s %11s %12s %11s %11d %11d" $group none "" none "" 0 0]
    continue
  }
  if {$setup eq "" || $hold eq ""} {
    miss "$group has no [expr {$setup eq "" ? "setup" : "hold"}] path"
    line [format "  %-20s %12s %11s %12s %11s %11d %11d    %s" $group [expr {$setup eq "" ? "none" : "-"}] "" \
      [expr {$hold eq "" ? "none" : "-"}] "" $setup_count $hold_count MISS]
    continue
  }
  line [format "  %-20s %12.1f %11.1f %12.1f %11.1f %11d %11d    %s" $group $setup $setup_total $hold $hold_total \
    $setup_count $hold_count [verdict [expr {$setup >= 0 && $hold >= 0}]]]
  if {$setup < 0} {
    miss [format "%s setup slack %.1f ps, total %.1f ps" $group $setup $setup_total]
  }
  if {$hold < 0} {
    miss [format "%s hold slack %.1f ps, total %.1f ps" $group $hold $hold_total]
  }
}
foreach side {max min} {
  lappend path_reports "worst bank_to_bank [dict get {max setup min hold} $side] path" \
    [list report_checks {*}[dict get $crossings bank_to_bank] -path_delay $side -format full_clock -fields {slew cap fanout} -digits 1]
}
line "  groups: u_bankN_to_spine from the bank's flops and macros to the spine's flops and the outputs,"
line "  spine_to_u_bankN from the spine's flops and the inputs to the bank's flops and macros,"
line "  bank_to_bank from any bank's flops and macros through a bank output to any bank's flops and macros"
if {$mode eq "shift"} {
  line "  scan_paths from anywhere to the SI pins of the scan flops"
}
line "  ends: timing endpoints with a path in the group, one worst path each, over which worst and tns are taken"

# hold buffers by bank and direction
proc region_of {pin} {
  set region top
  regexp {^(u_bank\d+)/} [get_full_name $pin] -> region
  return $region
}

# the bank port whose inside net a pin of the bank sits on; flattening keeps the port's name on that net
proc bank_port {pin} {
  set name [get_full_name [$pin net]]
  regsub {^u_bank\d+/} $name {} name
  return $name
}

proc edges_of {vertex direction} {
  set found {}
  set edges [$vertex ${direction}_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    lappend found [$edge role] $edge
  }
  $edges finish
  return $found
}

# The traces stay on the buffer's own level. Forward they stop at a timing check, a top port or the bank boundary,
# and backward at a register or macro output, a top port, a constant or the bank boundary.
proc forward_ends {driver} {
  if {[dict exists $::forward_memo $driver]} {
    return [dict get $::forward_memo $driver]
  }
  dict set ::forward_memo $driver {}
  set region [region_of $driver]
  set ends {}
  foreach vertex [$driver vertices] {
    foreach {role edge} [edges_of $vertex out] {
      if {$role ne "wire"} continue
      set load [$edge to_pin]
      if {[$load is_top_level_port]} {
        dict set ends [expr {[string match scan_* [get_full_name $load]] ? "scan" : "port"}] 1
        continue
      }
      set load_region [region_of $load]
      if {$load_region ne $region} {
        set port [bank_port [expr {$region eq "top" ? $load : $driver}]]
        dict set ends [expr {[string match scan_* $port] ? "scan" : ($region eq "top" ? "bank $load_region" : "out")}] 1
        continue
      }
      set load_vertex [lindex [$load vertices] 0]
      set checked 0
      foreach {load_role load_edge} [edges_of $load_vertex in] {
        if {$load_role in {setup hold recovery removal}} {
          set checked 1
        }
      }
      if {$checked} {
        dict set ends [expr {[[$load liberty_port] name] in {SI SE} ? "scan" : "register"}] 1
        continue
      }
      set followed 0
      foreach {load_role load_edge} [edges_of $load_vertex out] {
        if {$load_role eq "wire"} continue
        set followed 1
        foreach end [forward_ends [$load_edge to_pin]] {
          dict set ends $end 1
        }
      }
      if {!$followed} {
        dict set ends open 1
      }
    }
  }
  set ends [dict keys $ends]
  dict set ::forward_memo $driver $ends
  return $ends
}

proc backward_starts {load} {
  if {[dict exists $::backward_memo $load]} {
    return [dict get $::backward_memo $load]
  }
  dict set ::backward_memo $load {}
  set region [region_of $load]
  set starts {}
  foreach {role edge} [edges_of [lindex [$load vertices] 0] in] {
    if {$role ne "wire"} continue
    set driver [$edge from_pin]
    if {[$driver is_top_level_port]} {
      dict set starts [expr {[string match scan_* [get_full_name $driver]] ? "scan" : "port"}] 1
      continue
    }
    set driver_region [region_of $driver]
    if {$driver_region ne $region} {
      set port [bank_port [expr {$region eq "top" ? $driver : $load}]]
      dict set starts [expr {[string match scan_* $port] ? "scan" : ($region eq "top" ? "bank $driver_region" : "in")}] 1
      continue
    }
    set arcs [edges_of [lindex [$driver vertices] end] in]
    if {![llength $arcs]} {
      dict set starts constant 1
      continue
    }
    set sequential 0
    foreach {arc_role arc} $arcs {
      if {$arc_role ni {combinational "tristate enable" "tristate disable"}} {
        set sequential 1
      }
    }
    if {$sequential} {
      dict set starts register 1
      continue
    }
    foreach {arc_role arc} $arcs {
      foreach start [backward_starts [$arc from_pin]] {
        dict set starts $start 1
      }
    }
  }
  set starts [dict keys $starts]
  dict set ::backward_memo $load $starts
  return $starts
}

# standard-cell area of both levels and the hold buffers in it
set cell_area [dict create top 0.0 banks 0.0]
set hold_buffers {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || $cell eq "" || [get_name $cell] eq $macro_cell} continue
  set area [get_property $cell area]
  set name [get_full_name $instance]
  set level [expr {[string match u_bank*/* $name] ? "banks" : "top"}]
  dict set cell_area $level [expr {[dict get $cell_area $level] + $area}]
  if {[regexp {^(?:u_bank\d+/)?hold\d+$} $name]} {
    lappend hold_buffers $instance $area
  }
}
set all_cell_area [expr {[dict get $cell_area top] + [dict get $cell_area banks]}]
if {$all_cell_area <= 0} {
  stop "no standard-cell area found"
}

set forward_memo [dict create]
set backward_memo [dict create]
set buffer_groups [concat [join [lmap bank $bank_names {list ${bank}_to_spine spine_to_$bank}]] \
  {"inside the spine" "inside the banks" scan ports "several groups" "not attributed"}]
set tally [dict create]
foreach group $buffer_groups {
  dict set tally $group [list 0 0.0]
}
set level_tally [dict create top [list 0 0.0] banks [list 0 0.0]]
set mixed [dict create]
foreach {instance area} $hold_buffers {
  set region top
  regexp {^(u_bank\d+)/} [get_full_name $instance] -> region
  set ends {}
  set starts {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_pwr_gnd]} continue
    if {[sta::pin_direction $pin] eq "input"} {
      lappend starts {*}[backward_starts $pin]
    } else {
      lappend ends {*}[forward_ends $pin]
    }
  }
  $pins finish
  set starts [lsort -unique $starts]
  set banks [lmap start $starts {expr {[string match "bank *" $start] ? [lindex $start 1] : [continue]}}]

  # register and port ends take their group from the launching side
  set groups [dict create]
  foreach end [lsort -unique $ends] {
    switch -glob -- $end {
      scan {dict set groups scan 1}
      "bank *" {dict set groups spine_to_[lindex $end 1] 1}
      out {dict set groups ${region}_to_spine 1}
      open {}
      default {
        if {[llength $banks]} {
          foreach bank $banks {
            dict set groups ${bank}_to_spine 1
          }
        } elseif {"in" in $starts} {
          dict set groups spine_to_$region 1
        } elseif {$end eq "port" || "port" in $starts} {
          dict set groups ports 1
        } elseif {"scan" in $starts} {
          dict set groups scan 1
        } else {
          dict set groups [expr {$region eq "top" ? "inside the spine" : "inside the banks"}] 1
        }
      }
    }
  }
  set groups [lsort [dict keys $groups]]
  if {[llength $groups] == 1} {
    set group [lindex $groups 0]
  } elseif {[llength $groups]} {
    set group "several groups"
    dict incr mixed [join $groups " and "]
  } else {
    set group "not attributed"
  }
  lassign [dict get $tally $group] count sum
  dict set tally $group [list [incr count] [expr {$sum + $area}]]
  set level [expr {$region eq "top" ? "top" : "banks"}]
  lassign [dict get $level_tally $level] count sum
  dict set level_tally $level [list [incr count] [expr {$sum + $area}]]
}

lassign [dict get $level_tally top] top_count top_area
lassign [dict get $level_tally banks] bank_count bank_area
set hold_area [expr {$top_area + $bank_area}]
set hold_share [expr {100.0 * $hold_area / $all_cell_area}]
line ""
line "hold buffers by bank and direction"
line "  group                buffers   area um2   hold worst   hold ends"
foreach group $buffer_groups {
  lassign [dict get $tally $group] count sum
  set worst -
  set paths -
  if {[dict exists $hold_figures $group]} {
    lassign [dict get $hold_figures $group] worst paths
    if {$worst ne ""} {
      set worst [format %.1f $worst]
    }
  }
  line [format "  %-20s %7d %10.2f %12s %11s" $group $count $sum $worst $paths]
}
line [format "  %-20s %7d %10.2f" all [expr {$top_count + $bank_count}] $hold_area]
dict for {groups count} $mixed {
  line [format "    several groups %5d  %s" $count $groups]
}
line [format "  standard cells: spine %.2f um2, four banks %.2f um2, both levels %.2f um2" [dict get $cell_area top] \
  [dict get $cell_area banks] $all_cell_area]
line [format "  hold buffers: spine %d (%.2f um2), banks %d (%.2f um2, %d in each)" $top_count $top_area $bank_count \
  $bank_area [expr {$bank_count / [llength $bank_names]}]]
line [format "  hold-buffer share of standard-cell area over both levels %.2f%%, limit under %d%%    %s" $hold_share \
  $hold_share_limit [verdict [expr {$hold_share < $hold_share_limit}]]]
line "  a buffer is an instance hold<N> of the top or of a bank, traced through combinational cells on its own level"
line "  forward to the first timing check, top port or bank pin and backward to the first register, macro, top port or"
line "  bank pin. Reaching a bank input makes it spine_to_u_bankN, and reaching a bank output from inside u_bankN_to_spine."
line "  At register and port ends the launching side decides: a u_bankN output gives u_bankN_to_spine, a bank's own"
line "  inputs spine_to_u_bankN, a top port ports, and anything else the buffer's own level. SI and SE pins and scan"
line "  ports count as scan. A buffer in more than one group is listed under several groups, one that reaches no end"
line "  under not attributed."
line "  hold worst and hold ends repeat the slack table"
if {$hold_share >= $hold_share_limit} {
  miss [format "hold buffers take %.2f%% of the standard-cell area over both levels, limit under %d%%" $hold_share $hold_share_limit]
}

# {edge {min ps max ps}}: propagated arrivals of clk at a pin for one transition there, by the clock edge that
# launched them, less that edge's time
proc clock_arrivals {pin transition} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
      if {$name ne "clk"} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [$::clock time $edge]}]]
      if {[dict exists $found $edge $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $edge $side]]
      }
      dict set found $edge $side $time
    }
    $paths finish
  }
  return $found
}

proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup hold "Reg Clk to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# {pin {region early late}} for every sink of clk, region being the bank instance or spine; the path iterator
# reads arrivals that are already found, so the search is brought up to date first
worst_slack -max
set latencies {}
set other_clock 0
set unclocked {}
set blocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set edge [active_edge $pin]
  set arrivals [expr {$edge eq "" ? {} : [clock_arrivals $pin $edge]}]
  if {![dict size $arrivals]} {
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {"clk" in $clocks} {
      lappend blocked $name
    } elseif {[llength $clocks]} {
      incr other_clock
    } else {
      lappend unclocked $name
    }
    continue
  }
  if {[dict size $arrivals] > 1} {
    miss "$name is clocked by both edges of clk"
  }
  set times [lindex [dict values $arrivals] 0]
  if {![dict exists $times min] || ![dict exists $times max]} {
    miss "$name lacks an early or a late clock arrival"
    continue
  }
  set region spine
  regexp {^(u_bank\d+)/} $name -> region
  dict set latencies $name [list $region [dict get $times min] [dict get $times max]]
}
if {[llength $unclocked]} {
  miss "[llength $unclocked] flop or macro clock pins reached by no clock, first [lrange $unclocked 0 4]"
}
if {[llength $blocked]} {
  miss "[llength $blocked] flop or macro clock pins on the clk network get no clk arrival (an arc on the way is disabled), first [lrange $blocked 0 4]"
}
if {![dict size $latencies]} {
  stop "no flop or macro clock pin is reached by clk"
}

# insertion counts the late arrival and skew the nominal one, midway between early and late, as the tree has it
set early_all {}
set late_all {}
set nominal_all {}
dict for {name record} $latencies {
  lassign $record region early late
  lappend early_all $early
  lappend late_all $late
  lappend nominal_all [expr {($early + $late) / 2.0}]
}
set insertion_max [tcl::mathfunc::max {*}$late_all]
set insertion_min [tcl::mathfunc::min {*}$early_all]
set nominal_max [tcl::mathfunc::max {*}$nominal_all]
set nominal_min [tcl::mathfunc::min {*}$nominal_all]
set skew [expr {$nominal_max - $nominal_min}]
set late_skew [expr {$insertion_max - [tcl::mathfunc::min {*}$late_all]}]
line ""
line "clock clk from the port over [dict size $latencies] flop and macro clock pins ([llength $macros] macros; $other_clock pins on other clocks left out)"
line "  quantity                              ps        limit    result"
line [format "  insertion, largest late arrival   %8.1f    <= %3d    %s" $insertion_max $insertion_limit [verdict [expr {$insertion_max <= $insertion_limit}]]]
line [format "  insertion, smallest early arrival %8.1f" $insertion_min]
line [format "  nominal latency, largest          %8.1f" $nominal_max]
line [format "  nominal latency, smallest         %8.1f" $nominal_min]
line [format "  skew, nominal                     %8.1f    <= %3d    %s" $skew $skew_limit [verdict [expr {$skew <= $skew_limit}]]]
line [format "  skew, late arrivals               %8.1f" $late_skew]
line "  latencies count from the clock's edge at the port and include the SDC's driving cell there"
line "  both limits hold at every corner; the plan requires the slow and the fast one"
if {$insertion_max > $insertion_limit} {
  miss [format "insertion delay %.1f ps over %d ps" $insertion_max $insertion_limit]
}
if {$skew > $skew_limit} {
  miss [format "flat skew %.1f ps over %d ps" $skew $skew_limit]
}

# published bank latency: sinks, min, max and mean, one to a line
set published {}
if {![file exists $latency_file]} {
  miss "published latency $latency_file is missing"
} else {
  set channel [open $latency_file]
  set number 0
  foreach text [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*(#.*)?$} $text]} continue
    if {![regexp {^\s*(sinks|min|max|mean)\s+(-?[0-9]+(?:\.[0-9]+)?)\s*$} $text -> key value] || [dict exists $published $key]} {
      miss "published latency line $number is not read: '$text'"
      continue
    }
    dict set published $key $value
  }
  close $channel
  foreach key {sinks min max mean} {
    if {![dict exists $published $key]} {
      miss "published latency has no $key"
    }
  }
}

# a bank's latency counts from the arrival at the first cell input on its clk net, where its own tree begins. The
# published figures are late arrivals under the bank's own derates, so the late arrivals are compared here too.
line ""
line "bank latency from u_bankN/clk to the bank's flop and macro clock pins, late (ps)"
line "  bank      sinks      min      max     mean  macro min  macro max  pin arrival  result"
if {[dict size $published] == 4} {
  line [format "  published %5d %8.1f %8.1f %8.1f" [dict get $published sinks] [dict get $published min] [dict get $published max] [dict get $published mean]]
}
foreach bank $bank_names {
  set reference ""
  foreach pin [get_pins -of_objects [get_nets $bank/clk]] {
    if {[get_property $pin is_hierarchical] || [sta::pin_direction $pin] ne "input"} continue
    set times [clock_arrivals $pin rise]
    if {![dict exists $times rise max]} continue
    if {$reference eq "" || [dict get $times rise max] < $reference} {
      set reference [dict get $times rise max]
    }
  }
  if {$reference eq ""} {
    miss "$bank/clk reaches no cell input inside the bank"
    continue
  }
  set values {}
  set macro_values {}
  dict for {name record} $latencies {
    lassign $record region early late
    if {$region eq $bank} {
      set value [expr {$late - $reference}]
      lappend values $value
      if {[lindex [split $name /] end] in $macro_clock_pins} {
        lappend macro_values $value
      }
    }
  }
  if {![llength $values]} {
    miss "$bank has no clock sinks"
    continue
  }
  set flat [dict create sinks [llength $values] min [tcl::mathfunc::min {*}$values] max [tcl::mathfunc::max {*}$values] \
    mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  set result "not compared"
  if {[dict size $published] == 4} {
    set result pass
    if {[dict get $flat sinks] != [dict get $published sinks]} {
      miss "$bank has [dict get $flat sinks] clock sinks, the published latency [dict get $published sinks]"
      set result MISS
    }
    foreach key {min max mean} {
      set difference [expr {[dict get $flat $key] - [dict get $published $key]}]
      if {abs($difference) > $agreement_limit} {
        miss [format "%s %s latency %.1f ps against %.1f ps published, %+.1f ps, limit %d ps" $bank $key \
          [dict get $flat $key] [dict get $published $key] $difference $agreement_limit]
        set result MISS
      }
    }
  }
  set macro_min [expr {[llength $macro_values] ? [format %.1f [tcl::mathfunc::min {*}$macro_values]] : "-"}]
  set macro_max [expr {[llength $macro_values] ? [format %.1f [tcl::mathfunc::max {*}$macro_values]] : "-"}]
  line [format "  %-8s %6d %8.1f %8.1f %8.1f %10s %10s %12.1f  %s" $bank [dict get $flat sinks] [dict get $flat min] \
    [dict get $flat max] [dict get $flat mean] $macro_min $macro_max $reference $result]
}
line "  limit: the same sink count, and min, max and mean each within $agreement_limit ps of the published figure"
line "  pin arrival: late arrival at the first cell input on the bank's clk net, from which the bank's latency counts"

finish
