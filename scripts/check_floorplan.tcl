# holds a floorplanned or placed bank to the specification's floorplan and scan targets
# env: CHECK_STAGE (floorplan, after taps, or placed), CHECK_ODB, CHECK_CONFIG (flow config.mk), CHECK_CHAINS

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}
proc pass {message} {
  puts "check_floorplan: pass $message"
}

# the scan inputs and ports that a net reaches, through buffers that repair put on it
proc chain_loads {net visited} {
  set flops {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [lsearch -exact $visited $inst] < 0} {
      lappend flops $inst
    } elseif {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lassign [chain_loads $out $visited] more_flops more_ports
        lappend flops {*}$more_flops
        lappend ports {*}$more_ports
      }
    }
  }
  return [list $flops $ports]
}

proc area_of {inst dbu} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# flow settings
set config [read [open $::env(CHECK_CONFIG)]]
foreach {key expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M5} {
  if {![regexp -line "^export $key\\s*=\\s*(\\S+)" $config -> value]} {
    fail "$key is not set in the flow settings"
  } elseif {$value ne $expected} {
    fail "$key is $value, expected $expected"
  } else {
    pass "$key $value"
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# utilization at the floorplan: cells, taps and macros over the core
if {$::env(CHECK_STAGE) eq "floorplan"} {
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of $inst $dbu]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - 52.0) > 0.5} {
  fail [format "utilization at the floorplan %.2f%%, expected 52%% within 0.5" $utilization]
} else {
  pass [format "utilization at the floorplan %.2f%%" $utilization]
}
}

# the rest on the placed bank
if {$::env(CHECK_STAGE) eq "placed"} {
set die [$block getDieArea]
set core [$block getCoreArea]

# macros: one column on the west core edge, mirrored so that the pins face east, copy 0 south
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  fail "[llength $macros] macros, expected 4"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MY"} {
    fail "[$inst getName] orientation [$inst getOrient], expected MY"
  }
  if {[$box xMin] != [$core xMin]} {
    fail "[$inst getName] is not flush with the west core edge"
  }
  if {![$inst isFixed]} {
    fail "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] lies outside the die"
  }
}
set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
for {set i 1} {$i < [llength $sorted]} {incr i} {
  set below [[lindex $sorted [expr {$i - 1}]] getBBox]
  set above [[lindex $sorted $i] getBBox]
  if {[$above yMin] < [$below yMax]} {
    fail "[[lindex $sorted $i] getName] overlaps the macro below it"
  }
}
set south [lindex $sorted 0]
if {![string match "*half*0*" [$south getName]] && ![string match "*copy*0*" [$south getName]]} {
  fail "the southern macro [$south getName] is not in copy 0"
}
pass "macros [llength $macros], column checked"

# keep-outs: no standard cell within the halo of a macro
set halo_x [expr {round(1.08 * $dbu)}]
set halo_y [expr {round(0.54 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK" || [string match "CORE_WELLTAP" $type] || [string match "ENDCAP*" $type]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
        [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside a macro keep-out"
} else {
  pass "macro keep-outs clear"
}

# pins: every signal pin on the east edge on M4
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ne "M4" || [$shape xMax] != [$die xMax]} {
        fail "pin [$bterm getName] on $layer at x [expr {double([$shape xMax]) / $dbu}], expected M4 on the east edge"
      }
    }
  }
}
pass "$pins signal pins checked"

# supplies: every supply pin of every instance on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins unconnected"
} else {
  pass "supply pins connected"
}

# scan: every flop is a scan flop on a chain from scan_in to scan_out
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDF*" $master]} {
    incr flops
  } elseif {[string match "DFF*" $master] || [string match "DHL*" $master]} {
    incr plain
  }
}
if {$plain > 0} {
  fail "$plain flops are not scan flops"
}
set chained 0
set chains 0
for {set chain 0} {$chain < $::env(CHECK_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set visited {}
  set ends 0
  while {$net ne "NULL"} {
    lassign [chain_loads $net $visited] loads ports
    if {"scan_out\[$chain\]" in $ports} {
      set ends 1
    }
    if {[llength $loads] != 1} {
      if {[llength $loads] > 1} {
        fail "chain $chain forks after $length flops"
      }
      break
    }
    set next [lindex $loads 0]
    lappend visited $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ends} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length < 150 || $length > 260} {
    fail "chain $chain holds $length flops, expected about 200"
  }
  incr chained $length
  incr chains
}
if {$chained != $flops} {
  fail "$chained flops on chains, $flops scan flops in the bank"
} else {
  pass "$chains chains hold all $flops scan flops"
}
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
