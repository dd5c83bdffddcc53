set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock
set clk_period 1176
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable is left free in the flow so that shift paths get hold repair, and held only in the sign-off modes
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The payload macro has a typical view only, so its delays and its setup and hold checks are derated by 10%. The
# timer applies the early check factor to hold, so both check factors are 1.10.
set payload_macro [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early 0.90 -cell_delay $payload_macro
set_timing_derate -late 1.10 -cell_delay $payload_macro
set_timing_derate -early 1.10 -cell_check $payload_macro
set_timing_derate -late 1.10 -cell_check $payload_macro

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 4 [all_outputs]

# An outer bank's output crosses the inner bank and the channel on M6 and reaches up to 35 um into the spine. Nine
# in ten of those nets extracted 24 fF or less on the routed strip, and a spine buffer's input adds 1.2 fF.
set crossing_load 25
set_load $crossing_load [get_ports {nom_* rd_* fr_count* occ_count*}]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# port groups
set near_tag_inputs [get_ports tag_near_tag*]
set source_inputs [get_ports {wr_src* wr_valid}]
set near_valid_inputs [get_ports tag_near_valid*]
set wakeup_inputs [get_ports gnt_valid*]
set dispatch_inputs [get_ports {wr_port* wr_lat* wr_rob* wr_dst*}]
set payload_inputs [get_ports wr_payload*]
set far_tag_inputs [get_ports tag_far_*]
set flush_inputs [get_ports fl_*]
set control_inputs [get_ports {en rst_n}]
set nomination_outputs [get_ports nom_*]
set read_outputs [get_ports rd_*]
set count_outputs [get_ports {fr_count* occ_count*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

# Each input delay is the spine's limit at the pin plus a reserve for what flat timing costs beyond this check: the
# clock derate beyond the common point, the latency error of the bank's view, and the input slew above the BUFx2
# that drives each input here (about 10 ps). The strip holds every input pin to boundary_input_slew at SS, and the
# bank views carry it as each pin's max_transition. The reserves were measured on release-1 with 5 ps for the view
# (Bauxite-IQ specification, section Timing across the boundary). An output's reserve comes out of the spine's
# share after the pin.
set boundary_input_slew 150
set boundary_reserve {
  tag_near_tag* 45
  tag_near_valid* 45
  wr_src* 40
  wr_valid 40
  gnt_valid* 55
  wr_port* 55
  wr_lat* 55
  wr_rob* 55
  wr_dst* 55
  wr_payload* 50
  tag_far_* 45
  fl_* 40
  en 55
  rst_n 55
  nom_* 40
  rd_* 40
  fr_count* 40
  occ_count* 40
}

if {$mode eq "func"} {
  # The near tags and the dispatch sources meet in the ready bits' compares, so the bank takes the larger share of
  # these pins.
  set near_tag_delay [expr {731 + [dict get $boundary_reserve tag_near_tag*]}]
  set source_delay [expr {736 + [dict get $boundary_reserve wr_src*]}]
  set near_valid_delay [expr {751 + [dict get $boundary_reserve tag_near_valid*]}]
  set wakeup_delay [expr {771 + [dict get $boundary_reserve gnt_valid*]}]
  set dispatch_delay [expr {771 + [dict get $boundary_reserve wr_port*]}]

  # The payload leaves the dispatch register through the lane steering alone, and the macros need 50 ps of setup and
  # 50 ps of hold, so it gets a wider bank share than the rest of the write.
  set payload_delay [expr {550 + [dict get $boundary_reserve wr_payload*]}]

  # Far tags, flush, reset and enable leave spine registers; the outer bank's copy crosses the inner bank after a
  # repeater at the spine's edge.
  set far_tag_delay [expr {515 + [dict get $boundary_reserve tag_far_*]}]
  set flush_delay [expr {290 + [dict get $boundary_reserve fl_*]}]
  set control_delay [expr {445 + [dict get $boundary_reserve rst_n]}]

  # outputs, the period less the bank share
  set nomination_delay [expr {$clk_period - 500}]
  set read_delay [expr {$clk_period - 450}]
  set count_delay [expr {$clk_period - 300}]
} else {
  foreach group {near_tag source near_valid wakeup dispatch payload far_tag flush control nomination read count} {
    set ${group}_delay [expr {$clk_period / 2}]
  }
}
foreach group {near_tag source near_valid wakeup dispatch payload far_tag flush control} {
  set_input_delay -max [set ${group}_delay] {*}$core_arrival [set ${group}_inputs]
  set_input_delay -min 0 {*}$core_arrival [set ${group}_inputs]
}
foreach group {nomination read count} {
  set_output_delay -max [set ${group}_delay] {*}$core_arrival [set ${group}_outputs]
  set_output_delay -min 0 {*}$core_arrival [set ${group}_outputs]
}

# scan ports, half the period of the mode
set scan_delay [expr {$clk_period / 2}]
set_input_delay -max $scan_delay {*}$core_arrival $scan_inputs
set_input_delay -min 0 {*}$core_arrival $scan_inputs
set_output_delay -max $scan_delay {*}$core_arrival $scan_outputs
set_output_delay -min 0 {*}$core_arrival $scan_outputs
