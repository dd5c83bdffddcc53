proc port_bits {base {first 0} {last -1}} {
  set bits {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  set bits [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  if {$last < 0} {
    set last [expr {[llength $bits] - 1}]
  }
  return [lrange $bits $first $last]
}

proc half_nominations {half} {
  set tag_w 8
  set rob_w 9
  return [concat \
    [port_bits nom_valid $half $half] \
    [port_bits nom_dst_valid $half $half] \
    [port_bits nom_dst [expr {$half * $tag_w}] [expr {$half * $tag_w + $tag_w - 1}]] \
    [port_bits nom_rob [expr {$half * $rob_w}] [expr {$half * $rob_w + $rob_w - 1}]] \
    [port_bits nom_port [expr {$half * 2}] [expr {$half * 2 + 1}]] \
    [port_bits nom_lat [expr {$half * 2}] [expr {$half * 2 + 1}]] \
    [port_bits gnt_valid $half $half]]
}

set payload_w 92
set macro_w 46
set tag_w 8

# Every pin is on the east edge, facing the spine, and follows the data flow from south to north. Half 0's read
# data sits beside its macro copy, then come its nominations, the dispatch write and the near tags up to the
# clock at mid-height, and above it the spine-registered inputs, far tags, counts and half 1. Each end holds the
# ports of the four scan chains nearest to it.
set south_groups [list \
  [concat [port_bits scan_en] [port_bits scan_in 0 3] [port_bits scan_out 0 3]] \
  [concat [port_bits rd_payload 0 [expr {$payload_w - 1}]] \
          [port_bits rd_src1 0 [expr {$tag_w - 1}]] \
          [port_bits rd_src2 0 [expr {$tag_w - 1}]]] \
  [half_nominations 0] \
  [port_bits wr_payload 0 [expr {$macro_w - 1}]] \
  [concat [port_bits wr_valid] [port_bits wr_port] [port_bits wr_lat] [port_bits wr_rob] \
          [port_bits wr_dst_valid] [port_bits wr_dst] [port_bits wr_src1] [port_bits wr_src1_ready] \
          [port_bits wr_src2] [port_bits wr_src2_ready]] \
  [concat [port_bits tag_near_valid] [port_bits tag_near_tag]]]

# north of the clock
set north_groups [list \
  [concat [port_bits rst_n] [port_bits en] [port_bits fl_valid] [port_bits fl_rob]] \
  [concat [port_bits tag_far_valid] [port_bits tag_far_tag]] \
  [port_bits wr_payload $macro_w [expr {$payload_w - 1}]] \
  [concat [port_bits fr_count] [port_bits occ_count]] \
  [half_nominations 1] \
  [concat [port_bits rd_src1 $tag_w [expr {2 * $tag_w - 1}]] \
          [port_bits rd_src2 $tag_w [expr {2 * $tag_w - 1}]] \
          [port_bits rd_payload $payload_w [expr {2 * $payload_w - 1}]]] \
  [concat [port_bits scan_in 4 7] [port_bits scan_out 4 7]]]

# every port placed exactly once
set listed [concat clk {*}$south_groups {*}$north_groups]
set ports [lmap port [get_ports *] {get_full_name $port}]
if {[llength $listed] != [llength $ports] || [llength [lsort -unique $listed]] != [llength $listed]} {
  error "bank_pins: [llength $listed] pins listed for [llength $ports] ports"
}
foreach port $ports {
  if {[lsearch -exact $listed $port] < 0} {
    error "bank_pins: port $port has no place"
  }
}

# M4 tracks: offset 12 nm, pitch 48 nm; a pin every second track
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set ::bank_pin_edge [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set last_track [expr {int(floor(($die_height - 0.012) / 0.048))}]
set mid_track [expr {2 * ($last_track / 4)}]
set pin_step 2
set end_margin 4

proc place_bank_pin {name track} {
  set y [expr {0.012 + $track * 0.048}]
  place_pin -pin_name $name -layer M4 -location [list $::bank_pin_edge $y] -pin_size {0.192 0.024} \
    -force_to_die_boundary
}

# spread each side's spare tracks evenly between its groups
proc place_side {groups first_track last_track pin_step} {
  set pins 0
  foreach group $groups {
    incr pins [llength $group]
  }
  set spare [expr {($last_track - $first_track + 1) - $pins * $pin_step}]
  if {$spare < 0} {
    error "bank_pins: $pins pins do not fit between tracks $first_track and $last_track"
  }
  set gap [expr {$pin_step * (($spare / ([llength $groups] + 1)) / $pin_step)}]
  set track [expr {$first_track + $gap}]
  foreach group $groups {
    foreach name $group {
      place_bank_pin $name $track
      incr track $pin_step
    }
    incr track $gap
  }
}

place_bank_pin clk $mid_track
place_side $south_groups $end_margin [expr {$mid_track - $pin_step}] $pin_step
place_side $north_groups [expr {$mid_track + $pin_step}] [expr {$last_track - $end_margin}] $pin_step
