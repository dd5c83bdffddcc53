set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set bank_odb [setting METRICS_BANK_ODB $root/build/iq_bank/orfs/results/asap7/iq_bank/eco/6_final.odb]
set bank_floorplan_odb [setting METRICS_BANK_FLOORPLAN_ODB \
  $root/build/iq_bank/orfs/results/asap7/iq_bank/base/2_3_floorplan_tapcell.odb]
set bank_placed_odb [setting METRICS_BANK_PLACED_ODB $root/build/iq_bank/orfs/results/asap7/iq_bank/base/3_place.odb]
set top_odb [setting METRICS_TOP_ODB $root/build/bauxite_iq/results/asap7/bauxite_iq/base/6_final.odb]
set report_file [setting METRICS_REPORT $root/build/own/metrics/metrics.rpt]

# limits from the requirements
set hold_limit 10.0
set slvt_limit 28.0
set channel_limit 12.0
set utilization_target 52.0
set bank_count_expected 4

set failures {}
set lines {}
proc fail {message} {
  lappend ::failures $message
  puts "layout_metrics: FAIL $message"
}
proc line {args} {
  lappend ::lines [join $args ""]
}
proc row {format args} {
  lappend ::lines [format $format {*}$args]
}

proc open_block {path design} {
  if {![file readable $path]} {
    fail "$path cannot be read"
    return ""
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "$path is not a database: $message"
    return ""
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
    return ""
  }
  set block [$chip getBlock]
  if {[$block getName] ne $design} {
    fail "$path holds [$block getName], expected $design"
    return ""
  }
  return $block
}

# Fill and decap cells are both CORE SPACER in the ASAP7 LEF. An instance of a class not listed here fails the run.
proc cell_kind {master} {
  if {[$master getName] eq "iq_bank"} {
    return partition
  }
  switch -glob -- [$master getType] {
    CORE { return logic }
    CORE_WELLTAP - ENDCAP* { return tap }
    CORE_SPACER { return fill }
    CORE_TIEHIGH - CORE_TIELOW { return tie }
    BLOCK { return macro }
    default { return unknown }
  }
}

proc is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# counts and areas of one block
proc survey {block label} {
  set dbu [$block getDbUnitsPerMicron]
  set result [dict create logic 0 logic_area 0.0 slvt 0 slvt_area 0.0 hold 0 hold_area 0.0 tap 0 tap_area 0.0 \
    fill 0 fill_area 0.0 tie 0 tie_area 0.0 macro 0 macro_area 0.0 partition 0 partition_area 0.0 \
    clock_buffers 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set kind [cell_kind $master]
    if {$kind eq "unknown"} {
      fail "$label: $name has master [$master getName] of class [$master getType], which is not classified"
      continue
    }
    dict incr result $kind
    dict set result ${kind}_area [expr {[dict get $result ${kind}_area] + $area}]
    if {$kind ne "logic"} {
      continue
    }
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      dict incr result slvt
      dict set result slvt_area [expr {[dict get $result slvt_area] + $area}]
    }
    if {[string match "clkbuf_*" $name]} {
      dict incr result clock_buffers
    }

    # repair_timing names each hold buffer hold<n>
    if {[regexp {(^|/)hold[0-9]+$} $name]} {
      if {![is_buffer $master]} {
        fail "$label: $name is named as a hold buffer but its master [$master getName] is not a buffer"
      }
      dict incr result hold
      dict set result hold_area [expr {[dict get $result hold_area] + $area}]
    }
  }
  if {[dict get $result logic] == 0} {
    fail "$label: no standard cells"
  }
  return $result
}

proc utilization {block cells label} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    fail "$label: core area is zero"
    return ""
  }
  if {[dict get $cells macro] == 0} {
    fail "$label: no macros"
  }
  set used [expr {[dict get $cells logic_area] + [dict get $cells tie_area] + [dict get $cells tap_area] + \
    [dict get $cells macro_area]}]
  return [list $core_area [dict get $cells logic_area] [dict get $cells tie_area] [dict get $cells tap_area] \
    [dict get $cells macro_area] [expr {100.0 * $used / $core_area}]]
}

proc percent {part whole} {
  if {$whole <= 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}

line "layout metrics"
line ""
row "%-24s %s" "bank database" $bank_odb
row "%-24s %s" "bank floorplan database" $bank_floorplan_odb
row "%-24s %s" "bank placed database" $bank_placed_odb
row "%-24s %s" "top database" $top_odb
line ""

set bank [open_block $bank_odb iq_bank]
set bank_floorplan [open_block $bank_floorplan_odb iq_bank]
set bank_placed [open_block $bank_placed_odb iq_bank]
set top [open_block $top_odb bauxite_iq]

# banks in the top, west to east
set banks {}
if {$top ne ""} {
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "iq_bank"} {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
  if {[llength $banks] != $bank_count_expected} {
    fail "top: [llength $banks] instances of iq_bank, expected $bank_count_expected"
  }
}

# the top must instantiate the outline of this bank
if {$bank ne "" && [llength $banks] > 0} {
  set die [$bank getDieArea]
  set master [[lindex $banks 0] getMaster]
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    set dbu [$bank getDbUnitsPerMicron]
    fail [format "the top's iq_bank is %.3f x %.3f um, the bank database's die %.3f x %.3f um" \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
      [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  }
}

# cell counts and shares
line "Standard cells are instances of LEF class CORE, clock, repair and hold buffers included. Fill, decap, tap,"
line "end-cap and tie cells and macros are left out. Hold buffers are the instances that repair_timing names"
line "hold<n>. SLVT cells have masters ending in _ASAP7_75t_SL. The strip counts the bank $bank_count_expected times."
line ""
set levels {}
if {$bank ne ""} {
  set bank_cells [survey $bank bank]
  lappend levels bank $bank_cells
}
if {$top ne ""} {
  set top_cells [survey $top top]
  lappend levels top $top_cells
}
if {$bank ne "" && $top ne ""} {
  set strip_cells [dict create]
  foreach key [dict keys $bank_cells] {
    dict set strip_cells $key [expr {$bank_count_expected * [dict get $bank_cells $key] + [dict get $top_cells $key]}]
  }
  lappend levels strip $strip_cells
}
set heading [format "%-32s" quantity]
foreach {label cells} $levels {
  append heading [format " %12s" $label]
}
line $heading
foreach {key title format} {
  logic "standard cells" %d
  logic_area "standard-cell area (um2)" %.1f
  hold "hold buffers" %d
  hold_area "hold-buffer area (um2)" %.1f
  slvt "SLVT cells" %d
  slvt_area "SLVT area (um2)" %.1f
  tap "tap and end-cap cells" %d
  tie "tie cells" %d
  fill "fill and decap cells" %d
  macro "macros" %d
  macro_area "macro area (um2)" %.1f
  partition "bank instances" %d
  clock_buffers "clock-tree buffers (clkbuf_)" %d
} {
  set text [format "%-32s" $title]
  foreach {label cells} $levels {
    append text [format " %12s" [format $format [dict get $cells $key]]]
  }
  line $text
}
line ""

# before the clock tree no hold repair has run, so a share of zero there would say nothing
set checks {}
set built 1
foreach {label cells} $levels {
  if {$label eq "strip"} {
    continue
  }
  if {[dict get $cells clock_buffers] == 0} {
    fail "$label: no clock tree in the database, so hold repair has not run and the hold-buffer share is not measured"
    lappend checks [list "hold-buffer area, $label" "" "" "not measured"]
    set built 0
    continue
  }
  lappend checks [list "hold-buffer area, $label" [format "%.2f%%" [percent [dict get $cells hold_area] \
    [dict get $cells logic_area]]] "" reported]
}
if {[dict exists $levels strip]} {
  set hold_share [percent [dict get $strip_cells hold_area] [dict get $strip_cells logic_area]]
  set figure [format "%.2f%%" $hold_share]
  if {!$built} {
    set figure ""
    set verdict "not measured"
  } elseif {$hold_share < $hold_limit} {
    set verdict pass
  } else {
    set verdict FAIL
    fail [format "hold-buffer area is %.2f%% of the strip's standard-cell area, limit under %.0f%%" $hold_share $hold_limit]
  }
  lappend checks [list "hold-buffer area, strip" $figure [format "< %.0f%%" $hold_limit] $verdict]
} else {
  lappend checks [list "hold-buffer area, strip" "" [format "< %.0f%%" $hold_limit] "not measured"]
}

foreach {label cells} $levels {
  if {$label ne "strip"} {
    lappend checks [list "SLVT cells, $label" [format "%.2f%%" [percent [dict get $cells slvt] [dict get $cells logic]]] \
      "" reported]
  }
}
if {[dict exists $levels strip]} {
  set slvt_share [percent [dict get $strip_cells slvt] [dict get $strip_cells logic]]
  if {$slvt_share <= $slvt_limit} {
    set verdict pass
  } else {
    set verdict FAIL
    fail [format "SLVT cells are %.2f%% of the strip's standard cells, limit %.0f%%" $slvt_share $slvt_limit]
  }
  lappend checks [list "SLVT cells, strip" [format "%.2f%%" $slvt_share] [format "<= %.0f%%" $slvt_limit] $verdict]
} else {
  lappend checks [list "SLVT cells, strip" "" [format "<= %.0f%%" $slvt_limit] "not measured"]
}

# bank utilization: standard, tie and tap cells and macros over the core, with no tolerance given
set utilizations {}
foreach {label block} [list floorplan $bank_floorplan placed $bank_placed final $bank] {
  if {$block eq ""} {
    lappend checks [list "bank utilization, $label" "" [format "%.0f%% target" $utilization_target] "not measured"]
    continue
  }
  if {$label eq "final" && [info exists bank_cells]} {
    set cells $bank_cells
  } else {
    set cells [survey $block "bank $label"]
  }
  set figures [utilization $block $cells "bank $label"]
  if {$figures eq ""} {
    lappend checks [list "bank utilization, $label" "" [format "%.0f%% target" $utilization_target] "not measured"]
    continue
  }
  lappend utilizations $label $figures
  lappend checks [list "bank utilization, $label" [format "%.2f%%" [lindex $figures end]] \
    [format "%.0f%% target" $utilization_target] reported]
}
if {[llength $utilizations] > 0} {
  line "Bank utilization is the area of standard, tie, tap and end-cap cells and macros over the core area. The"
  line "target of 52% is set at tap insertion and has no stated tolerance, so no verdict is given."
  line ""
  row "%-10s %12s %12s %10s %10s %12s %12s" "bank" "core (um2)" "cells (um2)" "tie (um2)" "tap (um2)" \
    "macro (um2)" "utilization"
  foreach {label figures} $utilizations {
    lassign $figures core_area logic_area tie_area tap_area macro_area share
    row "%-10s %12.1f %12.1f %10.1f %10.1f %12.1f %11.2f%%" $label $core_area $logic_area $tie_area $tap_area \
      $macro_area $share
  }
  line ""
}

# channels: gaps between the bank outlines and the die edges; the spine's own gap is split by its placed cells
if {$top ne "" && [llength $banks] == $bank_count_expected} {
  set dbu [$top getDbUnitsPerMicron]
  set die [$top getDieArea]
  set spine_west [lindex $banks 1]
  set spine_east [lindex $banks 2]
  set spine_low ""
  set spine_high ""
  foreach inst [$top getInsts] {
    if {[cell_kind [$inst getMaster]] ni {logic tie} || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [[$spine_west getBBox] xMax] || [$box xMax] > [[$spine_east getBBox] xMin]} {
      continue
    }
    if {$spine_low eq "" || [$box xMin] < $spine_low} {
      set spine_low [$box xMin]
    }
    if {$spine_high eq "" || [$box xMax] > $spine_high} {
      set spine_high [$box xMax]
    }
  }

  line "Channels are measured at the top between bank outlines and to the die edge. The spine has no outline, so"
  line "its span is taken from its placed standard cells, and the inner channels are the bands between that span"
  line "and the bank outlines."
  line ""
  row "%-10s %-6s %12s %12s" "bank" "orient" "west (um)" "east (um)"
  foreach inst $banks {
    set box [$inst getBBox]
    row "%-10s %-6s %12.3f %12.3f" [$inst getName] [$inst getOrient] [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}]
  }
  line ""

  set spans {}
  set previous [list "die west edge" [$die xMin]]
  foreach inst $banks {
    set box [$inst getBBox]
    if {$inst eq $spine_east && $spine_low eq ""} {
      fail "top: no placed standard cells between [$spine_west getName] and [$spine_east getName]"
      lappend spans [list "[lindex $previous 0] to spine" "" ""] [list "spine to [$inst getName]" "" ""]
    } elseif {$inst eq $spine_east} {
      lappend spans [list "[lindex $previous 0] to spine" [lindex $previous 1] $spine_low]
      lappend spans [list "spine to [$inst getName]" $spine_high [$box xMin]]
    } else {
      lappend spans [list "[lindex $previous 0] to [$inst getName]" [lindex $previous 1] [$box xMin]]
    }
    set previous [list [$inst getName] [$box xMax]]
  }
  lappend spans [list "[lindex $previous 0] to die east edge" [lindex $previous 1] [$die xMax]]

  foreach span $spans {
    lassign $span title low high
    if {$low eq ""} {
      lappend checks [list "channel $title" "" [format "<= %.0f um" $channel_limit] "not measured"]
      continue
    }
    set width [expr {double($high - $low) / $dbu}]
    if {$width < 0} {
      set verdict FAIL
      fail [format "channel %s: outlines overlap by %.3f um" $title [expr {-$width}]]
    } elseif {$width <= $channel_limit} {
      set verdict pass
    } else {
      set verdict FAIL
      fail [format "channel %s is %.3f um wide, limit %.0f um" $title $width $channel_limit]
    }
    lappend checks [list "channel $title" [format "%.3f um" $width] [format "<= %.0f um" $channel_limit] $verdict]
  }
  if {$spine_low ne ""} {
    lappend checks [list "spine span, placed cells" [format "%.3f um" [expr {double($spine_high - $spine_low) / $dbu}]] \
      "" reported]
  }
} else {
  lappend checks [list "channels" "" [format "<= %.0f um" $channel_limit] "not measured"]
}

row "%-40s %12s %12s %14s" "check" "figure" "limit" "result"
foreach check $checks {
  row "%-40s %12s %12s %14s" {*}$check
}
line ""
if {[llength $failures] > 0} {
  line "[llength $failures] failures:"
  foreach message $failures {
    line "  $message"
  }
} else {
  line "every limit met"
}

file mkdir [file dirname $report_file]
set output [open $report_file w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
puts "layout_metrics: report in $report_file"
if {[llength $failures] > 0} {
  exit 1
}
exit 0
