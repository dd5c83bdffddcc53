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

# The trunk merge keeps each branch where the tree builder's estimate put it, and the tree builder balances a
# clock gate's branch by the gate's input, so whole branches came out up to 45 ps apart at the slow corner. Each
# branch on the trunk below the bank structure is therefore tried, one at a time, on the trunk net that should
# bring the mean late arrival of its registers nearest the banks' own registers. The move is timed afresh and
# kept only if it brings the branch nearer, because the new wire and the load on the trunk buffer above it can
# undo the gain; the branches are visited until none moves, three times at most.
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

proc branch_offset {pins} {
  upvar bank_pins bank_pins bank_latency bank_latency
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [expr {[late_mean $pins] - [late_mean $bank_pins] - $bank_latency}]
}

set taps [lmap net $trunk_nets {expr {[reaches_bank $net] ? [continue] : $net}}]
set trunk_buffers [lmap net $trunk_nets {driver $net}]
for {set pass 1} {$pass <= 3} {incr pass} {
  set branches {}
  foreach net $taps {
    foreach iterm [loads $net] {
      if {[$iterm getInst] ni $trunk_buffers} {
        lappend branches $iterm
      }
    }
  }
  set moved 0
  foreach iterm $branches {
    set inst [$iterm getInst]
    set registers [expr {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL" ? $inst :
      [registers_below [output_net $inst]]}]
    set pins [lmap register $registers {get_pins "[$register getName]/CLK"}]
    if {![llength $pins]} {
      continue
    }
    set offset [branch_offset $pins]
    set net [$iterm getNet]
    set time [arrival $net]
    set best [list [expr {abs($offset)}] $net]
    foreach tap $taps {
      set predicted [expr {abs($offset + [arrival $tap] - $time)}]
      if {$predicted < [lindex $best 0] - 2.0} {
        set best [list $predicted $tap]
      }
    }
    set tap [lindex $best 1]
    if {$tap eq $net} {
      continue
    }
    $iterm disconnect
    $iterm connect $tap
    set reached [branch_offset $pins]
    if {abs($reached) >= abs($offset) - 2.0} {
      $iterm disconnect
      $iterm connect $net
      continue
    }
    incr moved
    puts [format "top_post_cts: %s, %d registers, from %+.1f ps to %+.1f ps against the banks" [$inst getName] \
      [llength $pins] $offset $reached]
  }
  puts "top_post_cts: pass $pass moved $moved branches"
  if {!$moved} {
    break
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "top_post_cts: spine registers %.1f ps after the banks' at the slow corner" \
  [expr {[late_mean $spine_pins] - [late_mean $bank_pins] - $bank_latency}]]

# Port registers must stay within the sign-off's bound from the mean (5% of the period, midway between early and
# late, at each corner). The early lane 2 dispatch branch of release-1 took 23 ps of the flat skew for its input
# hold, which the hold repair meets with data-path delay instead.
proc largest_offset {pins} {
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
set bound [expr {0.05 * [get_property [get_clocks clk] period]}]
set offset [largest_offset $spine_pins]
puts [format "top_post_cts: spine registers within %.1f ps of their mean, bound %.1f ps" $offset $bound]
if {$offset > $bound} {
  error "top_post_cts: a spine register is [format %.1f $offset] ps from the mean, over the bound of [format %.1f $bound] ps"
}

# the bank clock structure is complete now that the tree builder has connected its root
set root [$block findInst clk_strip_root]
if {$root ne "NULL"} {
  set_dont_touch [get_cells [$root getName]]
}

# port budgets count from the mean register arrival, which only exists once the tree is built
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Flat timing counts the core inputs' delays from the register nearest the mean clock over the whole strip, a bank
# flop, which at the fast corner is clocked 8 to 10 ps before the register nearest the spine's own mean, from which
# the repairs here count (top-route-4 run 2: hold -4.1 ps in flat timing on dsp_payload at FF, +5.0 ps in the top's
# sign-off). The repairs of this and every later stage therefore hold the inputs timed from clk to a minimum input
# delay of TOP_INPUT_HOLD_MARGIN ps below the specification's zero; sign-off keeps the zero. The last chain's
# scan_in shifts on pclk (constraints) and is left out, by the constraints' own rule.
set input_hold_margin $::env(TOP_INPUT_HOLD_MARGIN)
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set input_hold_ports {}
foreach port [get_ports $::env(TOP_INPUT_HOLD_PORTS)] {
  if {![string match "scan_in\\\[$apb_chain\\\]" [get_full_name $port]]} {
    lappend input_hold_ports $port
  }
}
set_input_delay -min [expr {-$input_hold_margin}] {*}[at_mean_arrival clk] $input_hold_ports
puts "top_post_cts: minimum input delay -$input_hold_margin ps on [llength $input_hold_ports] inputs\
  ($::env(TOP_INPUT_HOLD_PORTS), scan_in\[$apb_chain\] left out) for the repairs"
estimate_parasitics -placement

# the spine limits at the bank inputs, as data checks that the repairs of every later stage keep
source $::env(TOP_SCRIPTS_DIR)/top_budgets.tcl
top_budget_limits $::env(TOP_BANK_SDC) $::env(BANK_VIEWS)/iq_bank_slow_latency.txt

repair_timing_helper
detailed_placement
check_placement -verbose
