set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# banks from west to east
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iq_bank"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]

# no cell over a bank, so repeaters of the outer banks' nets land in the channels
foreach inst $banks {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the outer channels are kept from the spine's logic during global placement, and left to the repeaters and clock
# buffers of the outer banks, which come later
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set gap [expr {([$east_box xMin] - [$west_box xMax]) / double($micron)}]
  if {$gap > $::env(TOP_OUTER_CHANNEL) + 1} {
    continue
  }
  set channel [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $channel setSoft
  puts [format "top taps: outer channel %s to %s, %.3f um" [$west getName] [$east getName] $gap]
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# every row of a channel holds a tap, also where the stock step leaves a short row without one
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lappend taps [$inst getLocation]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach location $taps {
    lassign $location x y
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {$found} {
    continue
  }
  foreach x [list [$box xMin] [expr {[$box xMax] - [$tap_master getWidth]}]] {
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "top taps: $added taps added in rows that had none"
