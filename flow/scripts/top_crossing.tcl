# Each output of an outer bank runs to the spine over the inner bank, where no cell can stand. The placement's
# repair put its buffer for such a net along the wire, and legalization then moved it to the spine side of the inner
# bank, so the bank's own output drove the whole crossing (run top-route-3, run 1: 338 ps of slew against 320 ps at
# the buffer's input, rd_payload[150] of u_bank3). With TOP_CROSSING_BUFFER set to a buffer cell, every output net
# of an outer bank whose loads lie beyond the inner bank gets one beside the pin, in the outer channel, before the
# placement's repair; the repair may size it and buffer the rest of the wire. It is off by default: in run 2 it
# cured the slew but changed the placement, and the clock net across u_bank1 then detoured and made u_bank0's pin
# late, so the flat skew rose to 101.0 ps and flat hold at FF fell to -2.7 ps.
if {![info exists ::env(TOP_CROSSING_BUFFER)] || $::env(TOP_CROSSING_BUFFER) eq ""} {
  puts "top_crossing: off (TOP_CROSSING_BUFFER is empty)"
  return
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $banks] != 4} {
  error "top_crossing: [llength $banks] banks, 4 expected"
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set cell $::env(TOP_CROSSING_BUFFER)
set count 0
foreach {outer inner} [list [lindex $banks 0] [lindex $banks 1] [lindex $banks 3] [lindex $banks 2]] {
  set inner_box [$inner getBBox]
  set outer_box [$outer getBBox]
  set west [expr {[$outer_box xMax] <= [$inner_box xMin]}]
  # the channel's middle, between the two banks
  set x [expr {$west ? ([$outer_box xMax] + [$inner_box xMin]) / 2.0 : ([$inner_box xMax] + [$outer_box xMin]) / 2.0}]
  set crossing 0
  foreach iterm [$outer getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set beyond 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set load_x [lindex [[$load getInst] getLocation] 0]
      if {($west && $load_x >= [$inner_box xMax]) || (!$west && $load_x <= [$inner_box xMin])} {
        set beyond 1
        break
      }
    }
    if {!$beyond} {
      continue
    }
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
      -buffer_name crossbuf_$count -net_name crossnet_$count
    incr count
    incr crossing
  }
  puts "top_crossing: [$outer getName], $crossing outputs across [$inner getName] buffered in the channel"
}
puts "top_crossing: $count buffers of $cell"
