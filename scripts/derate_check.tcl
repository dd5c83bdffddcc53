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

set misses {}
proc miss {text} {
  lappend ::misses $text
}

proc finish {} {
  foreach text $::misses {
    puts "derate check: miss: $text"
  }
  set seconds [expr {([clock milliseconds] - $::started) / 1000.0}]
  set result [expr {[llength $::misses] ? "FAIL, [llength $::misses] misses" : "PASS"}]
  puts [format "derate check: %s %s in %.0f s" $::corner $result $seconds]
  exit [expr {[llength $::misses] ? 1 : 0}]
}

proc stop {text} {
  miss $text
  finish
}

# corner and inputs
set corner [setting DERATE_CORNER ""]
if {$corner ni {slow fast}} {
  puts "derate check: set DERATE_CORNER to slow or fast"
  exit 2
}
set process [dict get {slow SS fast FF} $corner]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set netlist [project_path [setting DERATE_NETLIST build/iq_bank/orfs/results/asap7/iq_bank/base/3_place.odb]]
set sdc [project_path [setting DERATE_SDC constraints/iq_bank.sdc]]
set macro_cell fakeregfile_32x46
puts "derate check: corner $corner ($process), netlist $netlist"
puts "derate check: constraints $sdc, SIGNOFF_MODE [setting SIGNOFF_MODE unset]"
foreach file [list $netlist $sdc] {
  if {![file readable $file]} {
    stop "$file cannot be read"
  }
}

# the payload macro has a typical view only, and the specification derates its checks by 10% at every corner
set check_derate 1.10
set tolerance 0.01

# the corner's standard cells, then the macro's typical view
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$date.lib*]
    if {[llength $found] != 1} {
      stop "library ${family}_${vt}VT_$process: [llength $found] files found"
    }
    read_liberty [lindex $found 0]
  }
}
if {![file readable $platform/lib/NLDM/$macro_cell.lib]} {
  stop "library $platform/lib/NLDM/$macro_cell.lib cannot be read"
}
read_liberty $platform/lib/NLDM/$macro_cell.lib
set_cmd_units -time ps -capacitance fF

# netlist, a database in openroad or Verilog in sta
if {[file extension $netlist] eq ".odb"} {
  if {[info commands ::ord::get_db] eq ""} {
    stop "$netlist is a database, which only openroad reads"
  }
  read_db $netlist
  set design [[ord::get_db_block] getName]
  if {$design ne "iq_bank"} {
    stop "$netlist holds $design, expected iq_bank"
  }
} else {
  read_verilog $netlist
  if {[catch {link_design -no_black_boxes iq_bank} linked] || !$linked} {
    stop "iq_bank does not link from $netlist"
  }
}

if {[catch {read_sdc $sdc} error]} {
  stop "reading $sdc failed: $error"
}
set clock_modes [lmap clock [all_clocks] {
  string cat [get_name $clock] " " [expr {[$clock is_propagated] ? "propagated" : "ideal"}]
}]
puts "derate check: clocks [join $clock_modes {, }]"

# write and read pins of every macro
set macros [lsort [lmap instance [get_cells -hierarchical -filter "ref_name == $macro_cell" *] {get_full_name $instance}]]
if {![llength $macros]} {
  stop "no $macro_cell instance in the netlist"
}
set groups {wen_in waddr_in wdata_in wmask_in ren_in raddr_in}
set group_pins [dict create {*}[join [lmap group $groups {list $group {}}]]]
set pins {}
foreach macro $macros {
  foreach group $groups {
    foreach pin [get_pins -quiet $macro/$group*] {
      dict lappend group_pins $group [get_full_name $pin]
      lappend pins $pin
    }
  }
}

# {pin {max|min {rise|fall {margin slack}}}} of the worst path to each pin, margin being the check value
proc check_values {pins} {
  set found {}
  foreach side {max min} {
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_to $pins -path_delay $side -endpoint_path_count 1 \
        -group_path_count [expr {2 * [llength $pins]}]]
      foreach end $ends {
        if {![$end is_check]} continue
        set role [expr {$side eq "max" ? "setup" : "hold"}]
        if {[$end check_role] ne $role} {
          miss "[get_full_name [$end pin]] ends in a [$end check_role] check on the $side path"
          continue
        }
        set values [list [sta::time_sta_ui [$end margin]] [sta::time_sta_ui [$end slack]]]
        dict set found [get_full_name [$end pin]] $side $transition $values
      }
    }
  }
  return $found
}

# the timer's check values as the constraints leave them
set derated [check_values $pins]
set first_write [lindex [dict get $group_pins wen_in] 0]
if {$first_write ne ""} {
  report_checks -to $first_write -path_delay min_max -format full -digits 2
}

# The bank ties wmask_in high, and the timer times no check at a constant pin. Each tie cell's output is therefore
# set to X and given an arrival on the macro's clock, so that these checks get values too. This is done after the
# slacks above are taken, and the slack of a tied pin means nothing.
set tied {}
set tie_drivers {}
foreach pin $pins {
  set name [get_full_name $pin]
  if {[dict exists $derated $name] || [sta::pin_sim_logic_value $pin] ni {0 1}} continue
  dict set tied $name 1
  set clock_pin [expr {[string match r* [get_property $pin lib_pin_name]] ? "rclk" : "wclk"}]
  set clock [lindex [get_property [get_pins [get_full_name [$pin instance]]/$clock_pin] clocks] 0]
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend tie_drivers [list $driver $clock]
  }
}
if {[dict size $tied]} {
  foreach entry [lsort -unique $tie_drivers] {
    lassign $entry driver clock
    if {$clock eq ""} {
      miss "[get_full_name $driver] drives a tied macro pin, and the macro's clock pin has no clock"
      continue
    }
    set_logic_dc $driver
    set_input_delay 0 -clock $clock $driver
  }
  set derated [dict merge $derated [check_values [get_pins [dict keys $tied]]]]
  puts "derate check: [dict size $tied] macro pins are tied to a constant and timed from their tie cells"
}

# with every derate taken off, the timer gives the library's own values at the same slews
unset_timing_derate
set library [check_values $pins]

puts ""
puts "derate check: macro check values over [llength $macros] macros (ps), expected library x $check_derate"
puts [format "  %-9s %-6s %6s %8s %8s %8s %8s %10s    %s" pins check timed "lib min" "lib max" "sta min" "sta max" \
  "slack" result]
foreach group $groups {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set timed 0
    set decided 0
    set wrong {}
    set library_values {}
    set timer_values {}
    set slacks {}
    foreach pin [dict get $group_pins $group] {
      if {![dict exists $derated $pin $side]} continue
      incr timed
      dict for {transition values} [dict get $derated $pin $side] {
        lassign $values margin slack
        if {![dict exists $library $pin $side $transition]} {
          miss "$pin $check $transition has no path once the derates are taken off"
          continue
        }
        set value [lindex [dict get $library $pin $side $transition] 0]
        lappend library_values $value
        lappend timer_values $margin
        if {![dict exists $tied $pin]} {
          lappend slacks $slack
        }
        if {$value != 0} {
          incr decided
        }
        if {abs($margin - $check_derate * $value) > $tolerance} {
          lappend wrong [format "%s %s %.3f ps against %.3f ps in the library" $pin $transition $margin $value]
        }
      }
    }
    if {!$decided} {
      miss "no $group pin has a $check check with a library value to compare"
      puts [format "  %-9s %-6s %6d %8s %8s %8s %8s %10s    %s" $group $check $timed - - - - - MISS]
      continue
    }
    set result pass
    if {[llength $wrong]} {
      set result MISS
      set first [lindex $wrong 0]
      miss "[llength $wrong] $group $check values are not the library's times $check_derate, first $first"
    }
    set worst tied
    if {[llength $slacks]} {
      set worst [format %.2f [tcl::mathfunc::min {*}$slacks]]
    }
    puts [format "  %-9s %-6s %6d %8.2f %8.2f %8.2f %8.2f %10s    %s" $group $check $timed \
      [tcl::mathfunc::min {*}$library_values] [tcl::mathfunc::max {*}$library_values] \
      [tcl::mathfunc::min {*}$timer_values] [tcl::mathfunc::max {*}$timer_values] $worst $result]
  }
}
puts "  timed: pins with a path end, slack: the worst under the constraints as read, tied: every pin is tied"
puts ""

finish
