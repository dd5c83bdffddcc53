set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
  set first_chain $::env(SCAN_FIRST_CHAIN)
}

# the stock step skips a placement once every pin is placed; the chains need one
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "scan_stitch: no scan flops"
}
if {![[lindex $flops 0] isPlaced]} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan_out is tied low in the RTL; its tie cell goes when the port is taken over
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {![llength [$old getITerms]]} {
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# Where the chains are stitched after the flow's port buffering (the top), each scan_out gets a buffer of its own
# beside its pin, so that no chain's last flop drives a port straight. It is not marked dont_touch, since repair
# then cannot buffer the flop's other loads (RSZ-3006).
set port_buffer ""
if {[info exists ::env(SCAN_PORT_BUFFER)]} {
  set port_buffer $::env(SCAN_PORT_BUFFER)
}
proc buffer_port {name cell chain} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "scan_stitch: no cell $cell for the port buffers"
  }
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  set output [odb::dbNet_create $block "scan_out_buffer_net_$chain"]
  $bterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $bterm connect $output
  # at the pin, pulled inside the core; detailed placement legalizes it
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One horizontal band of flops a chain, from south to north. A chain runs west through the lower half of its band
# and back east through the upper half, so that it starts and ends near its ports on the east edge.
set placed {}
foreach inst $flops {
  lappend placed [list $inst {*}[centre $inst]]
}
set placed [lsort -integer -index 2 $placed]

# flops of a second clock (the APB clock at the top) take the last chain alone, so no chain changes clock
set own_clock {}
if {[info exists ::env(SCAN_OWN_CLOCK)]} {
  set own_clock $::env(SCAN_OWN_CLOCK)
}
set bands {}
set others {}
set own {}
foreach entry $placed {
  set clock_net [[[lindex $entry 0] findITerm CLK] getNet]
  if {$own_clock ne "" && [lsearch -exact [lmap bterm [$clock_net getBTerms] {$bterm getName}] $own_clock] >= 0} {
    lappend own $entry
  } else {
    lappend others $entry
  }
}
set shared_chains [expr {[llength $own] ? $chains - 1 : $chains}]

# With SCAN_ORDER = clock the flops are taken one clock domain after another (the net on their clock pins, so one
# clock gate's output or the ungated clock), domains from south to north and each in strips, west and east in turn.
# Consecutive flops then sit on the same branch of the tree, and a shift path crosses between branches only where a
# domain ends. Otherwise the chains are bands of the whole placement.
set order_by ""
if {[info exists ::env(SCAN_ORDER)]} {
  set order_by $::env(SCAN_ORDER)
}
if {$order_by eq "clock"} {
  set domains {}
  foreach entry $others {
    dict lappend domains [[[[lindex $entry 0] findITerm CLK] getNet] getName] $entry
  }
  set ranked {}
  dict for {name members} $domains {
    set ys [lmap entry $members {lindex $entry 2}]
    lappend ranked [list [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys]}] $name]
  }
  set others {}
  foreach domain [lsort -real -index 0 $ranked] {
    set members [dict get $domains [lindex $domain 1]]
    set count [llength $members]
    set strips [expr {max(1, int(round(sqrt($count / 4.0))))}]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set part [lrange $members [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
      if {$strip % 2} {
        lappend others {*}[lsort -integer -decreasing -index 1 $part]
      } else {
        lappend others {*}[lsort -integer -index 1 $part]
      }
    }
  }
} elseif {$order_by ne ""} {
  error "scan_stitch: SCAN_ORDER is $order_by, expected clock or nothing"
}
set total [llength $others]
for {set chain 0} {$chain < $shared_chains} {incr chain} {
  lappend bands [lrange $others [expr {$chain * $total / $shared_chains}] [expr {($chain + 1) * $total / $shared_chains - 1}]]
}
if {[llength $own]} {
  lappend bands $own
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < $chains} {incr index} {
  set chain [expr {$first_chain + $index}]
  set band [lindex $bands $index]
  if {$order_by eq "clock" && $index < $shared_chains} {
    set order [lmap entry $band {lindex $entry 0}]
  } else {
    set middle [expr {[llength $band] / 2}]
    set westward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$middle - 1}]]]
    set eastward [lsort -integer -index 1 [lrange $band $middle end]]
    set order [lmap entry [concat $westward $eastward] {lindex $entry 0}]
  }

  # a chain must not end on a synchronizer's first stage
  while {[string match {*.stage$*} [[lindex $order end] getName]]} {
    set order [concat [list [lindex $order end]] [lrange $order 0 end-1]]
  }

  set net [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  drive_port "scan_out\[$chain\]" $net
  if {$port_buffer ne ""} {
    buffer_port "scan_out\[$chain\]" $port_buffer $chain
  }

  puts "scan_stitch: chain $chain, [llength $order] flops"
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
