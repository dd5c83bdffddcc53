set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  return [expr {$cell ne "" && [$cell is_buffer]}]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_arrival_min {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

proc pin_arrival_max {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# loads behind hold buffers
# The hold repair names its buffers hold<N>. Where one leads, directly or through further buffers, to a gate on a
# path below the setup margin, that gate's pin moves to the hold buffer's input net, so the flops behind the same
# buffers keep their hold delay and the gate loses it.
set paths {}
foreach path_end [sta::find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend paths [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
}
set candidates {}
foreach path $paths {
  set hold_buffer ""
  foreach name $path {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set buffer [is_buffer $inst]
    if {$buffer && [$iterm isOutputSignal] && [string match hold* [$inst getName]]} {
      set hold_buffer $inst
    } elseif {$hold_buffer ne "" && [$iterm isInputSignal] && !$buffer} {
      dict set candidates $name $hold_buffer
      set hold_buffer ""
    } elseif {!$buffer} {
      set hold_buffer ""
    }
  }
}
puts "eco_bank_setup: [dict size $candidates] gates behind hold buffers on paths below $setup_margin ps"

# Hold after a move is the pin's hold slack less the earliest arrival that the buffers add, which the move removes.
set moved 0
dict for {name hold_buffer} $candidates {
  set pin [get_pins $name]
  set source_iterm [input_iterm $hold_buffer]
  set source_pin [get_pins [$hold_buffer getName]/[[$source_iterm getMTerm] getName]]
  set source_net [$source_iterm getNet]
  set saved [expr {[pin_arrival_min $pin] - [pin_arrival_min $source_pin]}]
  set gained [expr {[pin_arrival_max $pin] - [pin_arrival_max $source_pin]}]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set hold_after [expr {$hold - $saved}]
  if {$hold_after < $hold_margin} {
    puts [format "eco_bank_setup: %s stays behind %s, hold %.2f ps would fall to %.2f ps" $name \
      [$hold_buffer getName] $hold $hold_after]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $source_net
  puts [format "eco_bank_setup: %s from %s to %s ahead of %s, setup %.2f ps gains up to %.2f ps, hold %.2f to %.2f ps" \
    $name [$old_net getName] [$source_net getName] [$hold_buffer getName] $setup $gained $hold $hold_after]
  incr moved
}
puts "eco_bank_setup: $moved pins moved"

# registers at the ends below the margin
# The setup repair sizes no register, and a register's setup time differs by some 5 ps between its flavours. Each
# one tries the other threshold-voltage flavours of its own cell and keeps the one that leaves its end the most setup.
set ends {}
foreach path_end [sta::find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$path_end is_check]} {
    lappend ends [get_full_name [$path_end pin]]
  }
}
set swapped 0
foreach name $ends {
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  set best $master
  set best_slack [get_property $pin slack_max]
  set start_slack $best_slack
  foreach flavour {SL L R} {
    if {![regsub {_(SL|L|R)$} $master _$flavour twin] || $twin eq $master || [get_lib_cells -quiet */$twin] eq ""} {
      continue
    }
    replace_cell $cell $twin
    set slack [get_property $pin slack_max]
    if {$slack > $best_slack} {
      set best $twin
      set best_slack $slack
    }
  }
  if {[get_property [get_lib_cells -of_objects $cell] name] ne $best} {
    replace_cell $cell $best
  }
  if {$best ne $master} {
    puts [format "eco_bank_setup: %s %s to %s, setup %.2f to %.2f ps" [get_full_name $cell] $master $best \
      $start_slack $best_slack]
    incr swapped
  }
}
puts "eco_bank_setup: $swapped of [llength $ends] registers below $setup_margin ps swapped"
report_slack registers

# what is left, on the routed parasitics
# Pin swaps and the closing threshold-voltage pass stay off. Swapped nets lose their extracted parasitics to
# global-route estimates, which cost the bank's worst end 5 to 8 ps in trials, and the closing pass moved some fifty
# cells to SLVT for 0.2 ps.
# The second pass (ECO_CLOCK_SKEW) skips this repair: on a bank routed and extracted in full it found no move for
# the worst end, and the buffer it removed was timed on estimates and cost the wakeup ends 5 ps in a trial.
set clock_skew [expr {[env_var_exists_and_non_empty ECO_CLOCK_SKEW] && $::env(ECO_CLOCK_SKEW)}]
if {!$clock_skew} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
    -skip_crit_vt_swap -verbose
  report_slack setup
}

# useful skew where sizing is spent
# With ECO_CLOCK_SKEW, a register whose end the repair leaves below zero gets its clock pin behind a buffer of its
# own, so that its clock arrives later. Its paths out lose what its end gains, so the buffer stays only where those
# keep the setup guard and the end's hold keeps the hold margin. Ends above zero are left alone, because the new
# clock net is timed on estimates until it is routed, which cost the other registers on the same clock net up to 8 ps
# in trials.
set skewed 0
if {$clock_skew} {
  set skew_cell $::env(ECO_CLOCK_SKEW_CELL)
  set dbu [$block getDbUnitsPerMicron]
  # the ends are copied out first, because the first buffer's timing update frees the path ends
  set skew_ends {}
  foreach path_end [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_check]} {
      lappend skew_ends [get_full_name [$path_end pin]]
    }
  }
  foreach end_name $skew_ends {
    set end_pin [get_pins $end_name]
    set inst [[sta::sta_to_db_pin $end_pin] getInst]
    set clock_iterm [$inst findITerm CLK]
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$clock_iterm eq "NULL" || ![llength $outputs]} {
      continue
    }
    set clock_pin [get_pins [$inst getName]/CLK]
    set setup_before [get_property $end_pin slack_max]
    set clock_net [$clock_iterm getNet]
    lassign [$clock_iterm getAvgXY] found x y
    insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_skew_$skewed -net_name eco_skew_net_$skewed
    set setup [get_property $end_pin slack_max]
    set hold [get_property $end_pin slack_min]
    set out_setup [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    if {$setup <= $setup_before || $out_setup < $setup_guard || $hold < $hold_margin} {
      set buffer_net [$clock_iterm getNet]
      odb::dbInst_destroy [driver_of $buffer_net]
      odb::dbNet_destroy $buffer_net
      $clock_iterm connect $clock_net
      puts [format "eco_bank_setup: %s keeps its clock, a buffer gives setup %.2f ps, %.2f ps out, hold %.2f ps" \
        $end_name $setup $out_setup $hold]
      continue
    }
    puts [format "eco_bank_setup: %s clock behind eco_skew_%d, setup %.2f to %.2f ps, paths out %.2f ps, hold %.2f ps" \
      $end_name $skewed $setup_before $setup $out_setup $hold]
    incr skewed
  }
  report_slack skew
}

# The setup repair sizes and buffers without regard to hold, so hold is repaired again to the stage's margin, which
# may cost no setup.
repair_timing -hold -hold_margin $hold_margin -verbose
report_slack setup_hold

# cells that this step added or resized
set added 0
set resized 0
set slvt_before 0
set slvt_after 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *_SL $master]} {
    incr slvt_after
  }
  if {[dict exists $masters_before $name] && [string match *_SL [dict get $masters_before $name]]} {
    incr slvt_before
  }
  if {![dict exists $masters_before $name]} {
    puts "eco_bank_setup: new $name $master"
    incr added
  } elseif {[dict get $masters_before $name] ne $master} {
    puts "eco_bank_setup: resized $name [dict get $masters_before $name] to $master"
    incr resized
  }
}
puts "eco_bank_setup: $moved pins moved, $skewed clock pins delayed, $added cells added, $resized resized, SLVT cells $slvt_before to $slvt_after"
