# Before detailed routing, each crossing net (a repeater at the inner bank's spine edge driving an outer bank's pin)
# whose global route jogs on M7 over the inner bank gets guides of its own: one straight M6 run over the inner bank,
# in the least used gcell row within TOP_CROSSING_ROWS rows of the pin's, with the row changes made on M5 in the
# outer channel and in the spine, where the lower layers are free. The global router counts 6 of the 8 or 9 M6
# tracks over a bank and zigzags where the outer bank's pins are densest; a zigzag of 70 um on M7 left 181 ps of
# slew at the pin against the views' 150 ps bound (top-route-5, run 1), and the crossing nets are kept from repair.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set columns [concat [lsort -integer [$grid getGridX]] [$die xMax]]
set rows [concat [lsort -integer [$grid getGridY]] [$die yMax]]
set reach [expr {[info exists ::env(TOP_CROSSING_ROWS)] ? $::env(TOP_CROSSING_ROWS) : 3}]

proc cell_index {lines value} {
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    if {$value < [lindex $lines [expr {$index + 1}]]} {
      return $index
    }
  }
  error "top_crossing_guides: $value lies outside the gcell grid"
}
proc layer {name} {
  return [[ord::get_db_tech] findLayer $name]
}

# banks from west to east; the inner banks are the second and third
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $banks] != 4} {
  error "top_crossing_guides: [llength $banks] banks, 4 expected"
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set inner [dict create [[lindex $banks 0] getName] [lindex $banks 1] [[lindex $banks 3] getName] [lindex $banks 2]]

# M6 use over each inner bank by gcell row, from every net's guides that span the bank's middle column
proc middle_column {bank columns} {
  set box [$bank getBBox]
  return [cell_index $columns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set use [dict create]
foreach bank [dict values $inner] {
  set middle [middle_column $bank $columns]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "M6"} {
        continue
      }
      set box [$guide getBox]
      if {[cell_index $columns [$box xMin]] <= $middle && [cell_index $columns [expr {[$box xMax] - 1}]] >= $middle} {
        dict incr use [$bank getName],[cell_index $rows [$box yMin]]
      }
    }
  }
}

set guided 0
set moved 0
foreach net [$block getNets] {
  if {![string match crossing_wire_* [$net getName]]} {
    continue
  }
  set driver ""
  set pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$driver eq "" || $pin eq "" || ![dict exists $inner [[$pin getInst] getName]]} {
    error "top_crossing_guides: [$net getName] is not a repeater driving an outer bank's pin"
  }
  set bank [dict get $inner [[$pin getInst] getName]]
  set bank_box [$bank getBBox]
  set west [cell_index $columns [$bank_box xMin]]
  set east [cell_index $columns [expr {[$bank_box xMax] - 1}]]
  # a jog on M7 over the inner bank marks a zigzag
  set zigzag 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getName] eq "M7" && [cell_index $columns [$box xMin]] > $west &&
        [cell_index $columns [$box xMin]] < $east} {
      set zigzag 1
    }
  }
  if {!$zigzag} {
    continue
  }
  # its old M6 rows over the bank's middle leave the count
  set middle [middle_column $bank $columns]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getName] eq "M6" && [cell_index $columns [$box xMin]] <= $middle &&
        [cell_index $columns [expr {[$box xMax] - 1}]] >= $middle} {
      dict incr use [$bank getName],[cell_index $rows [$box yMin]] -1
    }
  }
  set pin_box [$pin getBBox]
  set pin_column [cell_index $columns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_row [cell_index $rows [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set driver_box [$driver getBBox]
  set driver_column [cell_index $columns [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]]
  set driver_row [cell_index $rows [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]
  # the least used row near the pin's, the nearer on a tie
  set best ""
  for {set offset 0} {$offset <= $reach} {incr offset} {
    foreach row [lsort -unique [list [expr {$pin_row - $offset}] [expr {$pin_row + $offset}]]] {
      if {$row < 0 || $row >= [llength $rows] - 1} {
        continue
      }
      set count [expr {[dict exists $use [$bank getName],$row] ? [dict get $use [$bank getName],$row] : 0}]
      if {$best eq "" || $count < [lindex $best 1]} {
        set best [list $row $count]
      }
    }
  }
  set run_row [lindex $best 0]
  dict incr use [$bank getName],$run_row
  # the channel column beside the outer bank and the spine column beside the inner bank
  if {$pin_column < $west} {
    set channel [expr {$west - 1}]
    set spine [expr {$east + 1}]
  } else {
    set channel [expr {$east + 1}]
    set spine [expr {$west - 1}]
  }
  set boxes {}
  proc add {layer_name c1 r1 c2 r2} {
    upvar 1 boxes boxes
    lappend boxes [list $layer_name [expr {min($c1, $c2)}] [expr {min($r1, $r2)}] [expr {max($c1, $c2)}] \
      [expr {max($r1, $r2)}]]
  }
  # pin end: the pin's M4 to the channel, up in the channel to the run row
  foreach name {M2 M3 M4} { add $name $pin_column $pin_row $pin_column $pin_row }
  add M4 $pin_column $pin_row $channel $pin_row
  add M5 $channel $pin_row $channel $run_row
  add M4 $channel $pin_row $channel $pin_row
  add M6 $channel $run_row $channel $run_row
  # the run over the inner bank
  add M6 $channel $run_row $spine $run_row
  # spine end: down on M5 to the driver's row, M4 to the driver, and its stack
  add M5 $spine $run_row $spine $driver_row
  add M4 $spine $driver_row $driver_column $driver_row
  foreach name {M1 M2 M3 M4} { add $name $driver_column $driver_row $driver_column $driver_row }
  $net clearGuides
  foreach entry $boxes {
    lassign $entry name c1 r1 c2 r2
    set rect [odb::Rect guide [lindex $columns $c1] [lindex $rows $r1] [lindex $columns [expr {$c2 + 1}]] \
      [lindex $rows [expr {$r2 + 1}]]]
    odb::dbGuide_create $net [layer $name] [layer $name] $rect 0
  }
  incr guided
  if {$run_row != $pin_row} {
    incr moved
  }
}
set fullest 0
dict for {key count} $use {
  set fullest [expr {max($fullest, $count)}]
}
puts "top_crossing_guides: $guided zigzagging crossings guided straight over the inner bank, $moved of them off\
  their pin's row; fullest M6 row over an inner bank $fullest nets"
