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
# Pin swaps stay off, since swapped nets lose their extracted parasitics to global-route estimates, which cost the
# bank's worst end 5 to 8 ps in trials. The closing passes moved some fifty cells to SLVT for 0.2 ps, so only the
# second ECO pass (ECO_SETUP_CLOSING) takes them.
set setup_options {-skip_pin_swap -skip_gate_cloning}
if {![env_var_exists_and_non_empty ECO_SETUP_CLOSING] || !$::env(ECO_SETUP_CLOSING)} {
  lappend setup_options -skip_last_gasp -skip_crit_vt_swap
}
repair_timing -setup -setup_margin $setup_margin {*}$setup_options -verbose
report_slack setup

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
puts "eco_bank_setup: $moved pins moved, $added cells added, $resized resized, SLVT cells $slvt_before to $slvt_after"
