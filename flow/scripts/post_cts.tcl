set block [ord::get_db_block]

# the clock gate or buffer that drives a net, seen through the tree's buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return $driver
    }
    set net [input_net $driver]
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}

proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Each macro gets a clock buffer of its own beside its pins, fed from the net above the nearest leaf buffer under
# the same clock gate. Hung on a leaf net, the macro's large pins and the long wire to them clocked it 100 ps late.
# BUFx24 takes 58 ps into the two 25 fF pins even at FF, BUFx16f a third of that.
set macro_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macros {}
foreach entry $::bank_macro_clocks {
  lassign $entry name pin net_name
  dict lappend macros $name [list $pin $net_name]
}
set count 0
dict for {name pins} $macros {
  set inst [$block findInst $name]
  lassign [lindex $pins 0] pin net_name
  set gate [clock_source [$block findNet $net_name]]
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  set best ""
  set best_distance ""
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    set clock_pin [$flop findITerm CLK]
    set span [distance $clock_pin $x $y]
    if {$best_distance ne "" && $span >= $best_distance} {
      continue
    }
    if {[clock_source [$clock_pin getNet]] ne $gate} {
      continue
    }
    set best [$clock_pin getNet]
    set best_distance $span
  }
  if {$best eq ""} {
    error "post_cts: no leaf net below [$gate getName] for $name"
  }
  set leaf_buffer [driver_of $best]
  set parent [input_net $leaf_buffer]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $net
  }
  $buffer setLocation [expr {int($x) - 3000}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "post_cts: $name on clkbuf_macro_$count below [$leaf_buffer getName]"
  incr count
}

# The tree builder balances the entries' gated branches against the free register tree only coarsely, and the free
# flops came 40 ps early. Delay buffers at the root of the free tree bring its mean to the gated one.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_gate [$block findInst u_root_gate.u_cell]
if {$root_gate eq "NULL"} {
  error "post_cts: no root clock gate"
}
set free {}
set gated {}
set free_flop ""
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[clock_source [$iterm getNet]] eq $root_gate} {
    lappend free $pin
    set free_flop [$iterm getInst]
  } else {
    lappend gated $pin
  }
}
if {![llength $free] || ![llength $gated]} {
  error "post_cts: [llength $free] free and [llength $gated] gated flops"
}

# the first buffer of the free branch below the root gate
set free_root [driver_of [[$free_flop findITerm CLK] getNet]]
while {[driver_of [input_net $free_root]] ne $root_gate} {
  set free_root [driver_of [input_net $free_root]]
  if {$free_root eq ""} {
    error "post_cts: free branch does not reach the root gate"
  }
}

for {set step 0} {$step < 6} {incr step} {
  set gap [expr {[mean_latency $gated] - [mean_latency $free]}]
  puts [format "post_cts: free flops %.1f ps ahead of the gated ones" $gap]
  if {$gap < 10} {
    break
  }
  set parent [input_net $free_root]
  set buffer [odb::dbInst_create $block [$free_root getMaster] clkbuf_balance_$step]
  set net [odb::dbNet_create $block clknet_balance_$step]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm [$free_root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $parent} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  $buffer setLocation {*}[$free_root getLocation]
  $buffer setPlacementStatus PLACED
  set free_root $buffer
  estimate_parasitics -placement
}

# The ready flops sit between the wakeup inputs and the nomination outputs, whose budgets both count from the mean
# clock arrival, but the free tree clocks some of them 40 ps before it. A delay buffer in front of each early group
# on a leaf shifts them towards the mean.
set ready_pins [get_pins u_wakeup.ready*/CLK]
if {![llength $ready_pins]} {
  error "post_cts: no ready flops"
}
set target [mean_latency [concat $free $gated]]
set skew_buffer BUFx4f_ASAP7_75t_L
set skewed 0
for {set round 0} {$round < 2} {incr round} {
  set groups {}
  foreach pin $ready_pins {
    if {[get_property $pin arrival_max_rise] < $target - 15} {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {![dict size $groups]} {
    break
  }
  dict for {net pins} $groups {
    insert_buffer -buffer_cell $skew_buffer -net [get_nets $net] -load_pins $pins -buffer_name clkbuf_skew_$skewed \
      -net_name clknet_skew_$skewed
    incr skewed
  }
  estimate_parasitics -placement
}
puts [format "post_cts: %d skew buffers, ready flops from %.1f to %.1f ps against a mean of %.1f ps" $skewed \
  [tcl::mathfunc::min {*}[lmap pin $ready_pins {get_property $pin arrival_max_rise}]] \
  [tcl::mathfunc::max {*}[lmap pin $ready_pins {get_property $pin arrival_max_rise}]] $target]

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# The payload macros need 50 ps of hold and are clocked after the reference register, and repair can leave their
# inputs short of its margin (a write enable at +4 ps after global routing, -2.9 ps at sign-off). Each macro input
# under the margin with setup to spare gets a buffer of its own, named as repair names its hold buffers.
set macro_hold_margin 15
set macro_hold_buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==fakeregfile_32x46"] -filter "direction==input"] {
  if {[get_property $pin is_clock]} {
    continue
  }
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $hold] || $hold >= $macro_hold_margin || $setup < 4 * $macro_hold_margin} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name hold[expr {900000 + $macro_hold_buffers}] -net_name net_hold_macro_$macro_hold_buffers
  incr macro_hold_buffers
}
estimate_parasitics -placement
puts "post_cts: $macro_hold_buffers macro input hold buffers"
detailed_placement
check_placement -verbose
