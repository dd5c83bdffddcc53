# the tree builder would give the payload macros a tree of their own, clocked apart from the flops beside them,
# so their clock pins come off here and go back on the register tree in post_cts.tcl

set ::bank_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pre_cts: [$inst getName]/$pin is not connected"
    }
    lappend ::bank_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::bank_macro_clocks] macro clock pins taken off the tree"
