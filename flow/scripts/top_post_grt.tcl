# A bank output that crosses the inner bank gets its repair buffer along the wire, over the inner bank, where
# legalization cannot keep it; the buffer then lands on the spine side and the bank's own output drives the whole
# crossing (run top-route-3, run 1: 338 ps at the buffer's input after routing, 350 ps after global routing). With
# TOP_CROSSING_REPAIR = 1, after global routing and its repairs, every net driven by a bank output whose slew at a
# load exceeds the flow's margined limit gets a buffer beside the bank pin, on the side away from the bank, and the
# changed nets are routed again. Only those nets change, so the placement and the tree stay as they were. Nets from
# the spine into a bank's inputs are not covered; in run 3 one of them and a dispatch select net failed sign-off's slew.
if {![info exists ::env(TOP_CROSSING_REPAIR)] || !$::env(TOP_CROSSING_REPAIR)} {
  return
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set limit_ps 320.0
set margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
set threshold [expr {$limit_ps * (1.0 - $margin / 100.0)}]
set cell $::env(TOP_CROSSING_REPAIR_BUFFER)

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach transition {rise fall} {
      set slew [get_property $pin slew_max_$transition]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

estimate_parasitics -global_routing
set targets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set slew [worst_load_slew $net]
    if {$slew > $threshold} {
      lappend targets [list $inst $iterm $net $slew]
    }
  }
}
puts [format "top_post_grt: %d bank output nets over %.0f ps of slew at a load" [llength $targets] $threshold]
set count 0
set left 0
if {[llength $targets]} {
  global_route -start_incremental
  foreach target $targets {
    lassign $target inst iterm net slew
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # beside the pin, outside the bank's one-micron halo
    if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
      set x [expr {[$box xMax] + 2 * $micron}]
    } else {
      set x [expr {[$box xMin] - 2 * $micron}]
    }
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $block $master crossfix_$count]
    set stub [odb::dbNet_create $block crossfixnet_$count]
    $buffer setLocation [expr {$x > [$box xMax] ? $x : $x - [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $net
    puts [format "top_post_grt: %s/%s, %.1f ps, buffered beside the pin" [$inst getName] \
      [[$iterm getMTerm] getName] $slew]
    incr count
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_crossing_repair.rpt
  estimate_parasitics -global_routing
  foreach target $targets {
    lassign $target inst iterm net slew
    set after [worst_load_slew [$iterm getNet]]
    set downstream [worst_load_slew $net]
    puts [format "top_post_grt: %s/%s now %.1f ps at the buffer, %.1f ps after it" [$inst getName] \
      [[$iterm getMTerm] getName] $after $downstream]
    if {$after > $threshold || $downstream > $limit_ps} {
      incr left
    }
  }
}
puts "top_post_grt: $count buffers, $left nets still over"
global_connect
