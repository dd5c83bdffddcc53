set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The flow's scan_replace crashes on this platform and swapMaster needs equal pins, so each DFFHQN flop is
# replaced by the SDFH of the same drive and threshold voltage. SI stays open until the chains are stitched.
# No scan flop has an asynchronous reset, so the reset synchronizers' flops stay off the chains; any other flop
# without a twin stops the run.
set swapped 0
set kept {}
set asynchronous 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRH* $master_name]} {
    incr asynchronous
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops swapped to scan flops, $asynchronous asynchronous-reset flops left off the chains"
if {[llength $kept]} {
  error "scan_swap: flops without a scan twin: [join $kept {, }]"
}
