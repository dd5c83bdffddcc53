set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set payload_w 92
set macro_w 46

# the read data port that a macro drives names its copy and word
proc driven_port {iterm} {
  set net [$iterm getNet]
  set seen {}
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $seen [$load getInst]] < 0} {
        lappend seen [$load getInst]
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  set port [driven_port [$inst findITerm {rdata_out[0]}]]
  if {![regexp {^rd_payload\[(\d+)\]$} $port -> bit]} {
    error "bank_macros: [$inst getName] drives no read data port"
  }
  set copy [expr {$bit / $payload_w}]
  set word [expr {($bit % $payload_w) / $macro_w}]
  lappend slots [list [expr {2 * $copy + $word}] [$inst getName]]
}
set slots [lsort -integer -index 0 $slots]
if {[lmap slot $slots {lindex $slot 0}] ne {0 1 2 3}} {
  error "bank_macros: expected one macro for each copy and word, found $slots"
}

# one column flush with the west edge, mirrored so that the pins face east, on the 48 nm M4 track grid; copy 0
# is to the south and copy 1 to the north, each low word below its high word, as the read data pins run
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {0.048 * ceil(double([$core yMin]) / $dbu / 0.048)}]
set macro_height 16.8
foreach slot $slots {
  lassign $slot index name
  set y [expr {$core_y + $index * $macro_height}]
  place_macro -macro_name $name -location [list $core_x $y] -orientation MY
  puts "bank_macros: $name at ($core_x, $y) MY"
}
