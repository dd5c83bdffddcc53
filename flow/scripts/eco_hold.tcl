source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)

# The routed database is timed on its own extraction, the same file at every corner as in sign-off. Nets that the
# repair creates or changes get global-route estimates in between.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

proc report_slack {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "eco_hold: %-8s %-5s setup %8.2f ps  hold %8.2f ps" $stage $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
}

# Hold endpoints below the margin at any corner, worst first. The path ends are copied out at once, because any
# later timing query frees them.
proc hold_endpoints {margin} {
  set found {}
  foreach path_end [sta::find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [$path_end pin]]
    if {![dict exists $found $name]} {
      dict set found $name [sta::time_sta_ui [$path_end slack]]
    }
  }
  return $found
}

set ::clock_tree_built 1
read_parasitics
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
report_slack routed
puts "eco_hold: [dict size [hold_endpoints $margin]] hold endpoints below $margin ps"

# placement and connections before the repair
remove_fillers
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
estimate_parasitics -global_routing
read_parasitics

# hold repair
# New cells leave SLVT out. The bank alone is above the specification's 28% of cells, and the strip just below it.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $margin -verbose
report_slack repaired

# Endpoints that repair_timing leaves below the margin get a buffer of their own beside the pin. Placed near the
# driver, as repair_timing places it, a buffer drives the long wire to a macro pin faster and gains almost no hold.
# Each one starts as the slowest cell and is swapped for a faster one while the endpoint's setup slack falls below
# the guard, and removed again if none leaves it.
set buffer_cells $::env(ECO_HOLD_BUFFERS)
set setup_guard $::env(ECO_SETUP_GUARD)
set dbu [$block getDbUnitsPerMicron]
set inserted 0
for {set round 0} {$round < 4} {incr round} {
  set added 0
  dict for {name slack} [hold_endpoints $margin] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts [format "eco_hold: port %s is left at %.2f ps" $name $slack]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell [lindex $buffer_cells 0] -load_pins $pin -location $location \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    set buffer_net [$iterm getNet]
    set buffer [driver_of $buffer_net]
    set kept 0
    foreach cell $buffer_cells {
      if {[[$buffer getMaster] getName] ne $cell} {
        replace_cell [get_cells [$buffer getName]] $cell
      }
      set setup [get_property $pin slack_max]
      if {$setup >= $setup_guard} {
        set kept 1
        break
      }
    }
    if {!$kept} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      $iterm connect $net
      puts [format "eco_hold: %s is left at %.2f ps, a buffer leaves %.2f ps of setup" $name $slack $setup]
      continue
    }
    puts [format "eco_hold: %s at %.2f ps gets %s %s, setup %.2f ps" $name $slack $cell [$buffer getName] $setup]
    incr inserted
    incr added
  }
  if {!$added} {
    break
  }
}
puts "eco_hold: $inserted buffers beside stubborn endpoints"
report_slack buffered

# electrical repairs of a level, if it has any
if {[env_var_exists_and_non_empty ECO_EXTRA_TCL]} {
  source $::env(ECO_EXTRA_TCL)
  report_slack electrical
}

# legalize, moving only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# instances that are new, resized or moved, and the nets whose pins changed or touch them
set changed_cells {}
set new_cells 0
set new_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_cells $name]} {
    dict set changed_cells $name 1
    incr new_cells
    set master [$inst getMaster]
    set new_area [expr {$new_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  } elseif {[dict get $before_cells $name] ne $now} {
    dict set changed_cells $name 1
  }
}
# The global router already drops the wires of the nets that it marks as changed, so this count is normally zero.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts [format "eco_hold: %d new cells of %.2f um2, %d changed cells, %d more nets to reroute" $new_cells $new_area \
  [dict size $changed_cells] $destroyed]

set grt_args {}
if {[env_var_exists_and_non_empty ECO_GRT_ARGS]} {
  set grt_args $::env(ECO_GRT_ARGS)
}
global_route -end_incremental {*}$grt_args -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
report_slack estimated

# nets that the repair left without wires, to be routed in detail; with none, as when the repair found nothing to
# do, the routed wires stand and the router is not started (it stops on an empty guide set, DRT-0626)
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} {
    incr to_route
  }
}
puts "eco_hold: $to_route nets to route in detail"
if {$to_route} {
  # Every other net that keeps its wires is held for the detailed route. Its shapes are copied as special wires, which
  # the router keeps as fixed metal, and its own wire is detached, with its guides set aside. A plain detailed_route on
  # the routed bank rerouted some two hundred nets across the die (224 in bank-eco-2), and the worst setup path lost
  # 0.74 ps through them. The router checks no corner spacing against special wires, so nets within a micron of the
  # guides of the nets to be routed stay free (bank-eco-3 left two such violations on M3 when all were held).
  # With ECO_REROUTE_ALL, every net's wires are destroyed and its global-route guides kept, so that the detailed router
  # routes the whole level afresh and checks every spacing rule between all of its nets. Holding the untouched nets
  # as special wires (below) left 42 corner-spacing errors against them in bank-route-3's setup ECO, which the
  # router does not check against special wires.
  set reroute_all [expr {[env_var_exists_and_non_empty ECO_REROUTE_ALL] && $::env(ECO_REROUTE_ALL)}]
  if {$reroute_all} {
    set rerouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      if {![llength [$net getGuides]]} {
        error "eco_hold: net [$net getName] has wires but no guides to route it again"
      }
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    puts "eco_hold: every net routed again, $rerouted routed nets had their wires destroyed"
  }
  set bin $dbu
  set near {}
  foreach net [$block getNets] {
    if {$reroute_all || [$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $bin - 1}]} {$x <= [$box xMax] / $bin + 1} {incr x} {
        for {set y [expr {[$box yMin] / $bin - 1}]} {$y <= [$box yMax] / $bin + 1} {incr y} {
          dict set near $x,$y 1
        }
      }
    }
  }
  proc near_guides {net near bin} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
          if {[dict exists $near $x,$y]} {
            return 1
          }
        }
      }
    }
    return 0
  }

  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held {}
  set free 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[near_guides $net $near $bin]} {
      incr free
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  puts "eco_hold: [llength $held] nets held, $free left free beside the new routes"

  # The access points that the first route left in the database crash the router when it writes its own
  # (dbITerm::setAccessPoint), so they are dropped and found again.
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }

  # detailed route, with the flow's own options
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  # The router can stop on a pin that it finds no access point for (DRT-1231), on a net that the repair did not
  # touch. The error carries no name, so the pin is read from this run's log, its net is released from the held set
  # with its wires, and the route starts again.
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1} message]} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error "eco_hold: detailed_route stopped: $message"
    }
    set channel [open $log_file]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set released {}
    foreach {match name} $pins {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        set name [string map {\\ {}} $name]
        set iterm [$block findITerm $name]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_hold: the router names pin $name, which is on no net"
      }
      set net [$iterm getNet]
      set index [lsearch -index 0 $held $net]
      if {$index >= 0} {
        $net destroySWires
        $net clearSpecial
        set guide_box [odb::new_Rect 0 0 0 0]
        foreach guide [lindex $held $index 2] {
          lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
          $guide_box init $x1 $y1 $x2 $y2
          set restored [odb::dbGuide_create $net $layer $via_layer $guide_box $congested]
          $restored setIsJumper $jumper
          $restored setIsConnectedToTerm $to_term
        }
        set held [lreplace $held $index $index]
      } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend released [$net getName]
    }
    if {![llength $released]} {
      error "eco_hold: detailed_route stopped on DRT-1231 and the log names no pin"
    }
    puts "eco_hold: route $attempt stopped on DRT-1231, nets released: [lsort -unique $released]"
    foreach access_point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $access_point
    }
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
          foreach mpin [$mterm getMPins] {
            for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
              $mpin clearPinAccess $index
            }
          }
        }
      }
    }
  }

  # held nets back as they were
  set box [odb::new_Rect 0 0 0 0]
  foreach entry $held {
    lassign $entry net wire guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      $box init $x1 $y1 $x2 $y2
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }
}

if {![design_is_routed]} {
  error "eco_hold: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
