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

# the payload macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# port budgets, the period less the bank share
set compare_inputs [get_ports {tag_near_tag* wr_src* wr_valid}]
set near_valid_inputs [get_ports tag_near_valid*]
set wakeup_inputs [get_ports gnt_valid*]
set dispatch_inputs [get_ports {wr_port* wr_lat* wr_rob* wr_dst*}]
set payload_inputs [get_ports wr_payload*]
set spine_inputs [get_ports {tag_far_* fl_* rst_n en}]
set nomination_outputs [get_ports nom_*]
set read_outputs [get_ports rd_*]
set count_outputs [get_ports {fr_count* occ_count*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
if {$mode eq "func"} {
  # The near tags and the dispatch sources meet in the ready bits' compares, and the spine delivers them well inside
  # an even split of the wakeup cycle, so the bank takes the larger share of these pins.
  set compare_delay [expr {$clk_period - 400}]
  set near_valid_delay [expr {$clk_period - 380}]
  set wakeup_delay [expr {$clk_period - 350}]
  set dispatch_delay [expr {$clk_period - 350}]

  # The payload leaves the dispatch register through the lane steering alone, and the macros need 50 ps of setup and
  # 50 ps of hold, so it gets a wider bank share than the rest of the write.
  set payload_delay 600
  set nomination_delay [expr {$clk_period - 500}]
  set read_delay [expr {$clk_period - 450}]
  set count_delay [expr {$clk_period - 300}]

  # far tags, flush, reset and enable leave spine registers, and the outer bank's copy also crosses the inner bank on M6 and M7
  # with channel repeaters; 300 ps covers the clock-to-output, that run and the pin, and leaves the rest to the bank
  set spine_delay 300
} else {
  set compare_delay [expr {$clk_period / 2}]
  set near_valid_delay [expr {$clk_period / 2}]
  set wakeup_delay [expr {$clk_period / 2}]
  set dispatch_delay [expr {$clk_period / 2}]
  set payload_delay [expr {$clk_period / 2}]
  set nomination_delay [expr {$clk_period / 2}]
  set read_delay [expr {$clk_period / 2}]
  set count_delay [expr {$clk_period / 2}]
  set spine_delay [expr {$clk_period / 2}]
}
set_input_delay -max $compare_delay {*}$core_arrival $compare_inputs
set_input_delay -min 0 {*}$core_arrival $compare_inputs
set_input_delay -max $near_valid_delay {*}$core_arrival $near_valid_inputs
set_input_delay -min 0 {*}$core_arrival $near_valid_inputs
set_input_delay -max $wakeup_delay {*}$core_arrival $wakeup_inputs
set_input_delay -min 0 {*}$core_arrival $wakeup_inputs
set_input_delay -max $dispatch_delay {*}$core_arrival $dispatch_inputs
set_input_delay -min 0 {*}$core_arrival $dispatch_inputs
set_input_delay -max $payload_delay {*}$core_arrival $payload_inputs
set_input_delay -min 0 {*}$core_arrival $payload_inputs
set_input_delay -max $spine_delay {*}$core_arrival $spine_inputs
set_input_delay -min 0 {*}$core_arrival $spine_inputs
set_output_delay -max $nomination_delay {*}$core_arrival $nomination_outputs
set_output_delay -min 0 {*}$core_arrival $nomination_outputs
set_output_delay -max $read_delay {*}$core_arrival $read_outputs
set_output_delay -min 0 {*}$core_arrival $read_outputs
set_output_delay -max $count_delay {*}$core_arrival $count_outputs
set_output_delay -min 0 {*}$core_arrival $count_outputs

# scan ports, half the period of the mode
set scan_delay [expr {$clk_period / 2}]
set_input_delay -max $scan_delay {*}$core_arrival $scan_inputs
set_input_delay -min 0 {*}$core_arrival $scan_inputs
set_output_delay -max $scan_delay {*}$core_arrival $scan_outputs
set_output_delay -min 0 {*}$core_arrival $scan_outputs
