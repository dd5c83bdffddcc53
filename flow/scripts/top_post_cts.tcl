set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc loads {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# late arrival of the rising edge at the slow corner, in ps, at a net's driver; timed once before the tree changes
sta::worst_slack_cmd max
proc arrival {net} {
  set source [driver $net]
  set pin [get_pins "[$source getName]/[[[output_iterm $source] getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}

proc reaches_bank {net} {
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {![[$inst getMaster] isSequential] && [reaches_bank [output_net $inst]]} {
      return 1
    }
  }
  return 0
}

# the nets from one up to the clock port, with their arrivals
proc upward {net} {
  set path {}
  while {[set source [driver $net]] ne "NULL" && [$source findITerm A] ne "NULL"} {
    lappend path [list [arrival $net] $net]
    set net [[$source findITerm A] getNet]
  }
  return $path
}

# The tree builder clusters the banks' clock pins with the spine's sinks by place, so one leaf buffer in an outer
# channel drove both its outer bank's pin and, across the inner bank, the inner bank's pin on the spine side
# (release-1: u_bank1's pin 27 ps after u_bank0's at the slow corner, which set the flat skew). With
# TOP_BANK_PIN_BALANCE = 1, each bank pin more than half a buffer later than the mean of the other bank pins is
# driven by buffers of its own, placed beside the pin and fed from a net above its driver: the net, and the number
# of buffers in series, that bring its arrival nearest that mean. The balance is judged on placement parasitics,
# and the routed pins spread by 21 ps and 28 ps in the two trials of run top-route-3 (8 ps at the tree step), as the
# crossing clock nets detour over the inner banks; so it is off by default.
proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}
proc bank_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [$inst getName] [get_pins "[$inst getName]/clk"]
    }
  }
  return $found
}
# a buffer of the driver's master beside a bank's clk pin, on the side away from the bank
proc pin_buffer {bank master name input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set iterm [[$block findInst $bank] findITerm clk]
  set box [[$block findInst $bank] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set margin 1000
  if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
    set x [expr {[$box xMax] + $margin}]
  } else {
    set x [expr {[$box xMin] - $margin - [$master getWidth]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      $term connect $input
    } elseif {[$term isOutputSignal]} {
      $term connect $output
    }
  }
  return $inst
}
# one buffer more at the pin end of a bank pin's own chain, or one less
proc add_buffer {bank master serial} {
  upvar chain chain iterm iterm
  set last [lindex $chain end]
  set net [odb::dbNet_create [ord::get_db_block] bankclknet_${serial}_[llength $chain]]
  $net setSigType CLOCK
  $iterm disconnect
  lappend chain [pin_buffer $bank $master bankclkbuf_${serial}_[llength $chain] [output_net $last] $net]
  $iterm connect $net
}
proc drop_buffer {} {
  upvar chain chain iterm iterm
  set last [lindex $chain end]
  set output [output_net $last]
  set input [[$last findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
  $iterm connect $input
  set chain [lrange $chain 0 end-1]
}
if {[info exists ::env(TOP_BANK_PIN_BALANCE)] && $::env(TOP_BANK_PIN_BALANCE)} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set bank_pins [bank_clock_pins]
  if {[dict size $bank_pins] != 4} {
    error "top_post_cts: [dict size $bank_pins] bank clock pins, 4 expected"
  }
  set pin_times {}
  dict for {bank pin} $bank_pins {
    dict set pin_times $bank [pin_arrival $pin]
  }
  puts "top_post_cts: bank clock pins at [join [lmap {bank time} $pin_times {format "%s %.1f" $bank $time}] {, }] ps"
  # a step is the smallest delay of the bank pins' drivers, from input pin to output, the finest that a buffer gives
  set steps {}
  dict for {bank pin} $bank_pins {
    set source [driver [[[$block findInst $bank] findITerm clk] getNet]]
    lappend steps [expr {[pin_arrival [get_pins "[$source getName]/[[[output_iterm $source] getMTerm] getName]"]] - \
      [pin_arrival [get_pins "[$source getName]/A"]]}]
  }
  set step [tcl::mathfunc::min {*}$steps]
  set serial 0
  dict for {bank pin} $bank_pins {
    set others [lmap {name time} $pin_times {expr {$name eq $bank ? [continue] : $time}}]
    set target [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
    set iterm [[$block findInst $bank] findITerm clk]
    set source [driver [$iterm getNet]]
    set master [$source getMaster]
    puts [format "top_post_cts: %s clk %.1f ps, %.1f ps after the other banks' mean, a step %.1f ps" $bank \
      [dict get $pin_times $bank] [expr {[dict get $pin_times $bank] - $target}] $step]
    if {[dict get $pin_times $bank] - $target <= $step / 2} {
      continue
    }
    # candidate feeds: the driver's input net and the nets above it
    set best {}
    foreach entry [upward [[$source findITerm A] getNet]] {
      lassign $entry feed_time feed
      # buffers in series that bring the pin nearest the target, estimated at one step each and the wire kept
      set count [expr {max(1, round(($target - $feed_time) / $step))}]
      set estimate [expr {$feed_time + $count * $step}]
      if {![llength $best] || abs($estimate - $target) < abs([lindex $best 0] - $target)} {
        set best [list $estimate $feed $count]
      }
    }
    lassign $best estimate feed count
    $iterm disconnect
    set chain {}
    set input $feed
    for {set index 0} {$index < $count} {incr index} {
      set net [odb::dbNet_create $block bankclknet_${serial}_$index]
      $net setSigType CLOCK
      lappend chain [pin_buffer $bank $master bankclkbuf_${serial}_$index $input $net]
      set input $net
    }
    $iterm connect $input
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set reached [pin_arrival $pin]
    # the wire can make the estimate miss: one buffer more or one less while that brings the pin nearer the target
    while {1} {
      if {$reached < $target - $step / 2} {
        add_buffer $bank $master $serial
        set undo drop_buffer
      } elseif {$reached > $target + $step / 2 && [llength $chain] > 1} {
        drop_buffer
        set undo [list add_buffer $bank $master $serial]
      } else {
        break
      }
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set previous $reached
      set reached [pin_arrival $pin]
      if {abs($reached - $target) >= abs($previous - $target)} {
        {*}$undo
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set reached [pin_arrival $pin]
        break
      }
    }
    dict set pin_times $bank $reached
    puts [format "top_post_cts: %s clk fed from %s through %d buffers of its own, %.1f ps (target %.1f ps)" \
      $bank [$feed getName] [llength $chain] $reached $target]
    incr serial
  }
}

# The tree builder gives each clock gate's branch and the ungated registers a delay chain of their own from near
# the root, so registers on different branches share almost no clock path and each hold check between them pays
# the full derate. The spine's chains are therefore merged into one trunk, the chain that stays longest on a bank's
# clock path, and every other branch is hung on the trunk net whose arrival is nearest the end of its own chain.
# Chains that drive a bank pin stay as they are.
set chains {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set source [driver [[$inst findITerm A] getNet]]
  if {$source ne "NULL" && [string match delaybuf_* [$source getName]] && \
    [llength [loads [output_net $source]]] == 1} {
    continue
  }
  set chain [list $inst]
  while {1} {
    set next [loads [output_net [lindex $chain end]]]
    if {[llength $next] != 1 || ![string match delaybuf_* [[[lindex $next 0] getInst] getName]]} {
      break
    }
    lappend chain [[lindex $next 0] getInst]
  }
  set path [upward [output_net [lindex $chain end]]]
  if {[reaches_bank [lindex $path 0 1]]} {
    continue
  }
  set shared 0.0
  foreach step $path {
    if {[reaches_bank [lindex $step 1]]} {
      set shared [lindex $step 0]
      break
    }
  }
  lappend chains [list $shared [lindex $path 0 0] $chain $path]
}
if {![llength $chains]} {
  error "top_post_cts: the clock tree has no delay chain in the spine"
}
set chains [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $chains]]
lassign [lindex $chains 0] shared end_arrival chain trunk
set buffer_delay [expr {[lindex $trunk 0 0] - [lindex $trunk 1 0]}]
puts [format "top_post_cts: trunk through %s, %d nets, shared with a bank up to %.1f ps, one delay buffer %.1f ps" \
  [[lindex $chain end] getName] [llength $trunk] $shared $buffer_delay]
set trunk_nets [lmap step $trunk {lindex $step 1}]
set tapped [list [lindex $trunk_nets 0]]
set branches [loads [lindex $trunk_nets 0]]

foreach entry [lrange $chains 1 end] {
  lassign $entry shared end_arrival chain
  set tail [output_net [lindex $chain end]]
  if {$tail in $trunk_nets} {
    continue
  }
  set best [lindex [lsort -real -index 0 [lmap step $trunk {list [expr {abs([lindex $step 0] - $end_arrival)}] \
    [lindex $step 1]}]] 0]
  lassign $best distance tap
  if {$distance > $buffer_delay / 2} {
    puts "top_post_cts: chain from [[lindex $chain 0] getName] kept, no trunk net within half a buffer of its end"
    continue
  }
  foreach iterm [loads $tail] {
    $iterm disconnect
    $iterm connect $tap
    lappend branches $iterm
  }
  lappend tapped $tap
  puts [format "top_post_cts: %d delay buffers from %s replaced by %s, %.1f ps apart" [llength $chain] \
    [[lindex $chain 0] getName] [$tap getName] $distance]
  foreach inst $chain {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# clock buffers left without a load
set removed 0
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match clkbuf_* $name] || [string match delaybuf_* $name]) && ![llength [loads [output_net $inst]]]} {
      set net [output_net $inst]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set swept 1
    }
  }
}
puts "top_post_cts: $removed clock buffers left without a load removed"
estimate_parasitics -placement

# The wires from the trunk to the branches make the spine late. Delay buffers are taken out of the trunk below the
# last bank tap, above every branch, while the spine's registers are more than half a buffer later than the banks'
# own registers (pin arrival plus the published mean latency).
set channel [open $::env(BANK_VIEWS)/iq_bank_slow_latency.txt]
regexp -line {^mean\s+([0-9.]+)$} [read $channel] -> bank_latency
close $channel
proc late_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] arrival]}]
  }
  return [expr {$total / [llength $pins] * 1e12}]
}
set spine_pins {}
set bank_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend bank_pins $pin
  } else {
    lappend spine_pins $pin
  }
}
set candidates {}
foreach net [lreverse $trunk_nets] {
  if {[reaches_bank $net]} {
    set candidates {}
    continue
  }
  lappend candidates [driver $net]
  if {$net in $tapped} {
    break
  }
}
sta::worst_slack_cmd max
set offset [expr {[late_mean $spine_pins] - [late_mean $bank_pins] - $bank_latency}]
puts [format "top_post_cts: spine registers %.1f ps after the banks' at the slow corner" $offset]
foreach inst $candidates {
  if {$offset <= $buffer_delay / 2 || ![string match delaybuf_* [$inst getName]]} {
    break
  }
  set input [[$inst findITerm A] getNet]
  set net [output_net $inst]
  foreach iterm [loads $net] {
    $iterm disconnect
    $iterm connect $input
  }
  puts "top_post_cts: [$inst getName] taken out of the trunk"
  set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set offset [expr {$offset - $buffer_delay}]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "top_post_cts: spine registers %.1f ps after the banks' at the slow corner" \
  [expr {[late_mean $spine_pins] - [late_mean $bank_pins] - $bank_latency}]]

# An input's hold budget counts from the mean register arrival, and the timer gives an input delay's reference
# register no common clock path with the capturing register, so each input bit pays the derate on both latencies
# in hold buffers. A branch whose registers all capture input ports is therefore hung higher on the trunk, a net at
# a time, while every register stays within three quarters of the sign-off's bound for port registers (5% of the
# period from the mean, midway between early and late, at each corner). The last quarter is left for routing.
proc registers_below {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL" || ![[$inst getMaster] isSequential]} {
      lappend found {*}[registers_below [output_net $inst]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

proc largest_offset {pins} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set ends {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ clk \^} [$path tag] -> corner]} {
          dict lappend ends $corner [$path arrival]
        }
      }
      $paths finish
    }
    dict for {corner values} $ends {
      dict lappend times $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2e-12}]
    }
  }
  set largest 0.0
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach value $values {
      set largest [expr {max($largest, abs($value - $mean))}]
    }
  }
  return $largest
}

set allowed [expr {0.75 * 0.05 * [get_property [get_clocks clk] period]}]
foreach iterm $branches {
  set root [$iterm getInst]
  set registers [registers_below [output_net $root]]
  set inputs [llength $registers]
  foreach inst $registers {
    set ports [lmap pin [get_fanin -to [get_pins "[$inst getName]/D"] -startpoints_only] \
      {expr {[get_property $pin is_port] ? $pin : [continue]}}]
    if {![llength $ports]} {
      set inputs 0
      break
    }
  }
  if {!$inputs} {
    continue
  }
  set steps 0
  while {1} {
    set net [$iterm getNet]
    set index [lsearch -exact $trunk_nets $net]
    if {$index < 0 || $index + 1 >= [llength $trunk_nets]} {
      break
    }
    $iterm disconnect
    $iterm connect [lindex $trunk_nets [expr {$index + 1}]]
    set offset [largest_offset $spine_pins]
    if {$offset > $allowed} {
      $iterm disconnect
      $iterm connect $net
      puts [format "top_post_cts: %s not hung higher, one more trunk net would put a register %.1f ps from the mean" \
        [$root getName] $offset]
      break
    }
    incr steps
    set reached $offset
  }
  if {$steps} {
    puts [format "top_post_cts: %s, %d registers on input ports, %d trunk nets higher, registers within %.1f ps of the mean" \
      [$root getName] [llength $registers] $steps $reached]
  }
}
estimate_parasitics -placement

# port budgets count from the mean register arrival, which only exists once the tree is built
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
