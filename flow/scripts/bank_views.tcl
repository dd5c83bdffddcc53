set corner $::env(BANK_CORNER)
set views $::env(BANK_VIEWS_DIR)
set process [dict get {slow SS typ TT fast FF} $corner]
file mkdir $views

# one corner a session, or the fast view gets the slow clock-to-output
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(BANK_ODB)

# the tree builder names its nets clknet_*
set ::clock_tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]

# write_timing_model counts a port's driving cell into every arc, so the bank's constraints are read without them
set channel [open $::env(BANK_SDC)]
set constraints [read $channel]
close $channel
set constraints [regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {}]
eval $constraints

source $::env(BANK_RC)
set spef [expr {[info exists ::env(BANK_SPEF)] ? $::env(BANK_SPEF) : ""}]

# write_timing_model traces the clock through the netlist even when it is ideal, and an unbuffered clock net gave a
# latency near 2 ns; a database from before the tree gets a trial tree in this session only, for a latency near the
# one planned
if {!$::clock_tree_built} {
  if {$spef ne ""} {
    error "bank views: parasitics given for a database without a clock tree"
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
}
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# the view carries the bank's own latency, not a source latency
set_clock_latency -source 0 [all_clocks]
# published latency from the clk pin to every flop and macro clock pin
set latencies {}
set sinks [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock==1"]
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name==fakeregfile_32x46"] -filter "name=~*clk"]
if {[llength $macro_pins] != 8} {
  error "bank views: [llength $macro_pins] macro clock pins, 8 expected"
}
# the macros count once, whether or not all_registers returns them
foreach pin [lsort -unique [concat $sinks $macro_pins]] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "bank views: no clock arrival at [get_full_name $pin]"
  }
  lappend latencies $arrival
}
if {![llength $latencies]} {
  error "bank views: no clock sinks"
}
set latencies [lsort -real $latencies]
set total 0.0
foreach latency $latencies {
  set total [expr {$total + $latency}]
}
set channel [open $views/iq_bank_${corner}_latency.txt w]
puts $channel "sinks [llength $latencies]"
puts $channel [format "min %.1f" [lindex $latencies 0]]
puts $channel [format "max %.1f" [lindex $latencies end]]
puts $channel [format "mean %.1f" [expr {$total / [llength $latencies]}]]
close $channel

write_timing_model -library_name iq_bank_$corner -cell_name iq_bank $views/iq_bank_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/iq_bank.lef

# write_timing_model sets the derates aside, keeps one scalar per check, and gives each output its late delay
# alone, so every arc is measured again below with the derates on, over the slews and loads that the top can
# present, and written over the model's own
set period [get_property [get_clocks clk] period]
set data_inputs [all_inputs -no_clocks]
set clock_port [get_ports clk]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay 0 -clock clk $data_inputs

# axes in ps and fF; the load axis is the one the model was written with
set data_slews {5 20 50 100 200 400 640}
set clock_slews {5 20 50 100 160}
set channel [open $views/iq_bank_$corner.lib]
set model [read $channel]
close $channel
if {![regexp {index_1\("([^"]+)"\)} $model -> load_axis]} {
  error "bank views: the model has no load axis"
}
set loads [lmap value [split $load_axis ,] {string trim $value}]

# The timer keeps the reduced net model that it built with the first load it saw, so after each set_load the
# parasitics are read again.
proc refresh_parasitics {} {
  if {$::spef ne ""} {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}

# The top derates every cell delay, this view's arcs too, by 5%, and by 10% where it has loaded the typical
# view alone, where it also derates the view's setup and hold checks by 10%. The output arrivals and those checks
# are divided by the same factors here, so that the top sees the bank's own derated figures.
set top_late [expr {$corner eq "typ" ? 1.10 : 1.05}]
set top_early [expr {$corner eq "typ" ? 0.90 : 0.95}]
set top_check [expr {$corner eq "typ" ? 1.10 : 1.0}]

# checks against clk: setup is the period less the slack, hold the negative slack
set checks {}
set_load 0 [all_outputs]
refresh_parasitics
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    foreach port $data_inputs {
      foreach transition {rise fall} {
        set setup [get_property $port slack_max_$transition]
        set hold [get_property $port slack_min_$transition]
        if {abs($setup) < 1e6} {
          dict set checks [get_full_name $port] setup $transition $data_slew $clock_slew [expr {($period - $setup) / $top_check}]
        }
        if {abs($hold) < 1e6} {
          dict set checks [get_full_name $port] hold $transition $data_slew $clock_slew [expr {-$hold / $top_check}]
        }
      }
    }
  }
}


# clock to output, late and early, with the output slews
set arrivals {}
foreach load $loads {
  set_load $load [all_outputs]
  refresh_parasitics
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach port [all_outputs] {
      set pin [sta::get_port_pin_error port $port]
      foreach transition {rise fall} {
        foreach {side factor} [list max $top_late min $top_early] {
          set arrival [get_property $pin arrival_${side}_$transition]
          if {abs($arrival) < 1e6} {
            dict set arrivals [get_full_name $port] $side delay $transition $clock_slew $load [expr {$arrival / $factor}]
            dict set arrivals [get_full_name $port] $side slew $transition $clock_slew $load \
              [get_property $pin slew_${side}_$transition]
          }
        }
      }
    }
  }
}

# a table group from a dict of row index to column index to value; the columns may be labelled apart from the keys
proc table {group rows columns values {labels {}}} {
  set lines {}
  foreach row $rows {
    if {![dict exists $values $row] || [dict size [dict get $values $row]] != [llength $columns]} {
      error "bank views: $group lacks values at $row"
    }
    lappend lines "\"[join [lmap column $columns {format %.3f [dict get $values $row $column]}] {, }]\""
  }
  if {![llength $labels]} {
    set labels $columns
  }
  return "        $group {\n          index_1(\"[join $rows {, }]\");\n          index_2(\"[join $labels {, }]\");\n          values([join $lines ", \\\n                 "]);\n        }"
}

proc check_groups {name} {
  set text ""
  foreach role {setup hold} {
    if {![dict exists $::checks $name $role]} continue
    set lines [list "      timing() {" "        related_pin : \"clk\";" "        timing_type : ${role}_rising;"]
    dict for {transition values} [dict get $::checks $name $role] {
      lappend lines [table ${transition}_constraint(check_template) $::data_slews $::clock_slews $values]
    }
    lappend lines "      }"
    append text [join $lines \n] \n
  }
  return $text
}

# Two arcs with complementary conditions on the output itself carry the late and the early delay, since
# OpenSTA merges two unconditional arcs between the same pins; the late one then serves setup and the
# early one hold. The top adds the pin's own capacitance, the bank's wire, to the load that it looks up,
# so the load axis is shifted by it.
proc output_groups {name capacitance} {
  set text ""
  set labels [lmap load $::loads {format %.4f [expr {$load + $capacitance}]}]
  foreach {side condition} [list max $name min !$name] {
    set lines [list "      timing() {" "        related_pin : \"clk\";" "        timing_type : rising_edge;" \
      "        when : \"$condition\";"]
    foreach transition {rise fall} {
      foreach {kind group} [list delay cell_$transition slew ${transition}_transition] {
        if {![dict exists $::arrivals $name $side $kind $transition]} {
          error "bank views: $name has no $side $kind for $transition"
        }
        lappend lines [table ${group}(delay_template) $::clock_slews $::loads \
          [dict get $::arrivals $name $side $kind $transition] $labels]
      }
    }
    lappend lines "      }"
    append text [join $lines \n] \n
  }
  return $text
}

# each pin's timing groups from the model are replaced, and a pin that the model gave arcs must have measured ones
set templates "  lu_table_template(check_template) {\n    variable_1 : constrained_pin_transition;\n    variable_2 : related_pin_transition;\n"
append templates "    index_1(\"[join $data_slews {, }]\");\n    index_2(\"[join $clock_slews {, }]\");\n  }\n"
append templates "  lu_table_template(delay_template) {\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n"
append templates "    index_1(\"[join $clock_slews {, }]\");\n    index_2(\"[join $loads {, }]\");\n  }\n"
set written {}
set pin ""
set skipping 0
set replaced 0
set bounded 0
if {![info exists ::boundary_input_slew]} {
  error "bank views: the bank's constraints set no boundary_input_slew"
}
foreach line [split $model \n] {
  if {[regexp {^  cell \("iq_bank"\) \{$} $line]} {
    append written $templates
    set templates ""
  }
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    set skipping 0
    set capacitance ""
    set direction ""
  } elseif {$pin ne "" && [regexp {^      capacitance : ([0-9.]+);$} $line -> value]} {
    set capacitance $value
    # the slew bound that the strip holds at the bank's inputs
    if {$direction eq "input" && $pin ne "clk" && ![string match scan_* $pin]} {
      append written $line \n "      max_transition : [format %.1f $::boundary_input_slew];" \n
      incr bounded
      continue
    }
  } elseif {$pin ne "" && [regexp {^      direction : (\w+);$} $line -> value]} {
    set direction $value
  } elseif {$pin ne "" && $pin ne "clk" && $line eq "      timing() \{"} {
    set skipping 1
    continue
  } elseif {$pin ne "" && $line eq "    \}"} {
    if {$skipping} {
      if {[dict exists $checks $pin]} {
        append written [check_groups $pin]
      } elseif {[dict exists $arrivals $pin] && $capacitance ne ""} {
        append written [output_groups $pin $capacitance]
      } else {
        error "bank views: the model times $pin, and no arc was measured for it"
      }
      incr replaced
    }
    set pin ""
    set skipping 0
  }
  if {!$skipping} {
    append written $line \n
  }
}
if {$templates ne ""} {
  error "bank views: the model has no iq_bank cell"
}
set channel [open $views/iq_bank_$corner.lib w]
puts -nonewline $channel [string trimright $written \n]\n
close $channel
if {!$bounded} {
  error "bank views: no input pin got the slew bound"
}
puts "bank views: $bounded inputs bounded to $::boundary_input_slew ps of slew"
puts "bank views: $replaced pins measured again over [llength $data_slews] data slews, [llength $clock_slews] clock slews and [llength $loads] loads"
