set block [ord::get_db_block]

# the clock gate or buffer that drives a net, seen through the tree's buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}

# macro clock pins join the leaf net of the nearest flop that hangs below the same clock gate
foreach entry $::bank_macro_clocks {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set gate [clock_source [$block findNet $net_name]]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance ""
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    set clock_pin [$flop findITerm CLK]
    set leaf [$clock_pin getNet]
    set span [distance $clock_pin $x $y]
    if {$best_distance ne "" && $span >= $best_distance} {
      continue
    }
    if {[clock_source $leaf] ne $gate} {
      continue
    }
    set best $leaf
    set best_distance $span
  }
  if {$best eq ""} {
    error "post_cts: no leaf net below [$gate getName] for $name/$pin"
  }
  $iterm connect $best
  puts "post_cts: $name/$pin on [$best getName]"
}

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(BANK_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
