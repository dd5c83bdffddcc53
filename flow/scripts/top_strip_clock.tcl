set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# banks, west to east
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $banks] != 4} {
  error "top_strip_clock: [llength $banks] banks, 4 expected"
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set bank_names [lmap bank $banks {$bank getName}]

# one driver beside each bank's clk pin, fed from the spine's centre; every name starts with clk_strip
set root_name clk_strip_root
set half_names {clk_strip_west clk_strip_east}
set driver_names [lmap name $bank_names {string cat clk_strip_ $name}]

# After global routing the three long nets get guides of their own, a stack at each pin and one M6 run along the
# pins' gcell row, so that the detailed router can take neither another layer nor a detour. M6 is the only
# horizontal layer left over the banks, and the global router had put the spine's runs on M4 and moved one
# crossing off its row, which left the four bank pins 4 ps apart.
set root_net [$block findNet ${root_name}_net]
if {$root_net ne "NULL" && [llength [$root_net getGuides]]} {
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set columns [concat [lsort -integer [$grid getGridX]] [$die xMax]]
  set rows [concat [lsort -integer [$grid getGridY]] [$die yMax]]
  proc span {lines value} {
    for {set index 0} {$index < [llength $lines] - 1} {incr index} {
      if {$value < [lindex $lines [expr {$index + 1}]]} {
        return [lrange $lines $index [expr {$index + 1}]]
      }
    }
    error "top_strip_clock: $value lies outside the gcell grid"
  }
  set run_layer [$tech findLayer M6]
  set stack [lmap name {M1 M2 M3 M4 M5} {$tech findLayer $name}]
  foreach name [concat [list $root_name] $half_names] {
    set net [$block findNet ${name}_net]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [span $columns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [span $rows [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength [lsort -unique $ys]] != 1} {
      error "top_strip_clock: the pins of $name lie in more than one gcell row"
    }
    lassign [lindex $ys 0] bottom top
    $net clearGuides
    foreach column [lsort -unique $xs] {
      lassign $column left right
      foreach layer [concat $stack [list $run_layer]] {
        odb::dbGuide_create $net $layer $layer [odb::Rect guide $left $bottom $right $top] 0
      }
    }
    set left [tcl::mathfunc::min {*}[lmap column $xs {lindex $column 0}]]
    set right [tcl::mathfunc::max {*}[lmap column $xs {lindex $column 1}]]
    odb::dbGuide_create $net $run_layer [lindex $stack end] [odb::Rect guide $left $bottom $right $top] 0
    puts [format "top_strip_clock: %s guided on M6 from %.3f to %.3f um at %.3f um" $name \
      [expr {$left / double($micron)}] [expr {$right / double($micron)}] [expr {$bottom / double($micron)}]]
  }
  return
}

# Built at the floorplan, found again at the tree step: there the structure must be exactly as placed, and its
# nets are kept from the tree builder, which would otherwise buffer them as clock nets of their own.
if {[$block findInst $root_name] ne "NULL"} {
  set structure [concat [list $root_name] $half_names $driver_names]
  foreach name $structure {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "FIRM"} {
      error "top_strip_clock: $name is missing or no longer fixed"
    }
  }
  foreach bank $banks name $driver_names {
    set net [[$bank findITerm clk] getNet]
    if {$net eq "NULL" || [[$net getFirstOutput] getInst] ne [$block findInst $name]} {
      error "top_strip_clock: [$bank getName]/clk is no longer driven by $name"
    }
  }
  set nets [lmap name $structure {[[[$block findInst $name] findITerm Y] getNet] getName}]
  set_cts_config -skip_nets $nets
  puts "top_strip_clock: [llength $nets] nets of the bank clock structure left out of the tree"
  return
}

# the clock net that reaches every bank
set clock_net [[[lindex $banks 0] findITerm clk] getNet]
foreach bank $banks {
  if {[[$bank findITerm clk] getNet] ne $clock_net} {
    error "top_strip_clock: the bank clk pins are not on one net"
  }
}
if {[$clock_net get1stBTerm] eq "NULL"} {
  error "top_strip_clock: [$clock_net getName] does not come from a port"
}

# the strip is mirrored about the die's centre line; twice its x keeps it in whole database units
set die [$block getDieArea]
set ::axis [expr {[$die xMin] + [$die xMax]}]
foreach west [lrange $banks 0 1] east [lreverse [lrange $banks 2 3]] {
  if {[[$west getBBox] xMin] + [[$east getBBox] xMax] != $::axis} {
    error "top_strip_clock: [$west getName] and [$east getName] are not mirror images"
  }
}

proc row_of {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

proc snap {row x} {
  set origin [[$row getBBox] xMin]
  set site [[$row getSite] getWidth]
  return [expr {$origin + round(double($x - $origin) / $site) * $site}]
}

# true where a cell of the given width fits at x in the row, clear of every placed cell
proc fits {row x width} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] < $x + $width
        && [$other xMax] > $x} {
      return 0
    }
  }
  return 1
}

# The nearest free site to x at height y for a west cell and, at the mirror position, for its east twin; with
# direction 1 the search goes east, with -1 west and with 0 both ways. Alone, the cell itself straddles the axis.
proc free_sites {y x width direction {alone 0}} {
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set signs [expr {$direction == 0 ? "1 -1" : $direction}]
  for {set step 0} {$step < 400} {incr step} {
    foreach sign $signs {
      set west [row_of [expr {$x + $sign * $step * $site}] $y]
      if {$west eq "NULL"} {
        continue
      }
      set west_x [snap $west [expr {$x + $sign * $step * $site}]]
      if {![fits $west $west_x $width]} {
        continue
      }
      if {$alone} {
        return [list $west $west_x]
      }
      set east [row_of [expr {$::axis - $west_x - $width / 2}] $y]
      if {$east eq "NULL"} {
        continue
      }
      set east_x [snap $east [expr {$::axis - $west_x - $width}]]
      if {[fits $east $east_x $width]} {
        return [list $west $west_x $east $east_x]
      }
    }
  }
  error "top_strip_clock: no free site near [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] um"
}

# east of the axis every cell is flipped, so that its pins mirror those of its west twin
proc place_buffer {name master row x {flipped 0}} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set orient [$row getOrient]
  if {$flipped} {
    set orient [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
  }
  $inst setOrient $orient
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

proc pin_x {inst name} {
  set box [[$inst findITerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# A net may not share its name with its driver: the netlist and the parasitics would then name two objects alike.
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# Pin drivers beside each clk pin, away from the bank: in the outer channel for the outer banks and in the spine
# for the inner ones, the east pair mirroring the west. Every bank sees the same driver, stub and pin load.
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set width [$driver_master getWidth]
set pin [[[lindex $banks 0] findITerm clk] getBBox]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set drivers [lrepeat 4 {}]
foreach index {0 1} {
  set west [lindex $banks $index]
  set east [lindex $banks [expr {3 - $index}]]
  set west_pin [[$west findITerm clk] getBBox]
  set east_pin [[$east findITerm clk] getBBox]
  if {[$west_pin xMax] != [[$west getBBox] xMax] || [$west_pin xMax] + [$east_pin xMin] != $::axis
      || [$west_pin yMin] != [$pin yMin] || [$east_pin yMin] != [$pin yMin]} {
    error "top_strip_clock: the clk pins of [$west getName] and [$east getName] do not face each other at one height"
  }
  lassign [free_sites $y [[$west getBBox] xMax] $width 1] west_row west_x east_row east_x
  lset drivers $index [place_buffer [lindex $driver_names $index] $driver_master $west_row $west_x]
  lset drivers [expr {3 - $index}] [place_buffer [lindex $driver_names [expr {3 - $index}]] $driver_master \
    $east_row $east_x 1]
}
foreach bank $banks driver $drivers {
  set net [new_net [$driver getName]]
  set iterm [$bank findITerm clk]
  $iterm disconnect
  $iterm connect $net
  [$driver findITerm Y] connect $net
}

# Each half buffer drives one outer bank's driver across the inner bank on its side and the other inner bank's
# driver across the spine, from the midpoint between the two, so that both branches of its net have the same
# length and load; the root sits midway between the halves. The four branches are thus alike in cells, wire
# length and load, and the strip's mirror symmetry keeps the halves alike.
set half_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set width [$half_master getWidth]
lassign $drivers driver0 driver1 driver2 driver3
set middle [expr {([pin_x $driver0 A] + [pin_x $driver2 A]) / 2}]
lassign [free_sites $y [expr {$middle - $width / 2}] $width 0] west_row west_x east_row east_x
set halves [list [place_buffer [lindex $half_names 0] $half_master $west_row $west_x] \
  [place_buffer [lindex $half_names 1] $half_master $east_row $east_x 1]]
foreach half $halves pair [list [list $driver0 $driver2] [list $driver1 $driver3]] {
  set net [new_net [$half getName]]
  [$half findITerm Y] connect $net
  foreach driver $pair {
    [$driver findITerm A] connect $net
  }
}

set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set width [$root_master getWidth]
lassign [free_sites $y [expr {$::axis / 2 - $width / 2}] $width 0 1] row x
set root [place_buffer $root_name $root_master $row $x]
set net [new_net $root_name]
[$root findITerm Y] connect $net
foreach half $halves {
  [$half findITerm A] connect $net
}
[$root findITerm A] connect $clock_net

# Double spacing keeps the neighbours' coupling off the long branches. Every layer keeps the default width: double
# width below M6 left 27 Rect Only violations at the via stacks that the detailed router could not clear, and on M6
# and M7 it broke the width rules M6.W.3 and M7.W.3 (no even multiple of the minimum width in the non-preferred
# direction) at the nets' jogs (release-1.1, 9 markers). The nets are dont_touch so that no repair buffers or resizes
# them; the root stays free until the tree is built, because the tree builder reconnects its input.
# the new cells join the supplies before dont_touch, which global_connect would pass over
global_connect

create_ndr -name clk_strip -spacing *2 -width {M1 *1 M2 *1 M3 *1 M4 *1 M5 *1 M6 *1 M7 *1}
set structure [concat [list $root] $halves $drivers]
foreach inst $structure {
  assign_ndr -ndr clk_strip -net [[[$inst findITerm Y] getNet] getName]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
set_dont_touch [get_cells [lmap inst [concat $halves $drivers] {$inst getName}]]

foreach inst $structure {
  set net [[$inst findITerm Y] getNet]
  set box [$net getTermBBox]
  puts [format "top_strip_clock: %-22s %-22s at %7.3f %6.3f um, net spans %6.1f um" [$inst getName] \
    [[$inst getMaster] getName] [expr {[lindex [$inst getLocation] 0] / double($micron)}] \
    [expr {[lindex [$inst getLocation] 1] / double($micron)}] \
    [expr {([$box dx] + [$box dy]) / double($micron)}]]
}
