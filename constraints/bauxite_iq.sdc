set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
set clk_period 1176
set pclk_period 10000
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# scan enable is left free in the flow so that shift paths get hold repair, and held only in the sign-off modes
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  # The bank views time scan_en into every scan flop of a bank, which no repair needs at this period: the
  # functional mode holds it at 0 and the shift mode runs at 10 ns. Only its hold is repaired in the flow.
  set_false_path -setup -from [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The payload macro has a typical view only, and it is loaded here only when both levels are timed flat. Its delays
# and its setup and hold checks are derated by 10%, and the timer applies the early check factor to hold.
set payload_macro [get_lib_cells -quiet */fakeregfile_32x46]
if {[llength $payload_macro]} {
  set_timing_derate -early 0.90 -cell_delay $payload_macro
  set_timing_derate -late 1.10 -cell_delay $payload_macro
  set_timing_derate -early 1.10 -cell_check $payload_macro
  set_timing_derate -late 1.10 -cell_check $payload_macro
}

# a bank timing view written at the typical corner alone gets the same 10%
set bank_libraries [lsort -unique [lmap cell [get_lib_cells -quiet */iq_bank] {get_name [get_property $cell library]}]]
if {$bank_libraries eq {iq_bank_typ}} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */iq_bank]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */iq_bank]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */iq_bank]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */iq_bank]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# core ports
if {$mode eq "func"} {
  set dispatch_delay 530
  set load_delay 590
  set output_delay 470
} else {
  set dispatch_delay [expr {$clk_period / 2}]
  set load_delay [expr {$clk_period / 2}]
  set output_delay [expr {$clk_period / 2}]
}
set_input_delay -max $dispatch_delay {*}$core_arrival [get_ports {dsp_* fl_*}]
set_input_delay -min 0 {*}$core_arrival [get_ports {dsp_* fl_*}]
set_input_delay -max $load_delay {*}$core_arrival [get_ports ld_*]
set_input_delay -min 0 {*}$core_arrival [get_ports ld_*]
set_output_delay -max $output_delay {*}$core_arrival [get_ports {crd_* iss_* wk_*}]
set_output_delay -min 0 {*}$core_arrival [get_ports {crd_* iss_* wk_*}]

# scan ports, half the period of the mode; the last chain holds the apb registers and shifts on pclk
set scan_delay [expr {$clk_period / 2}]
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
set apb_scan_inputs {}
set apb_scan_outputs {}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_full_name $port]
  set side [expr {[string match "*\\\[$apb_chain\\\]" $name] ? "apb" : "core"}]
  set direction [expr {[string match scan_in* $name] ? "inputs" : "outputs"}]
  lappend ${side}_scan_$direction $port
}
set_input_delay -max $scan_delay {*}$core_arrival $core_scan_inputs
set_input_delay -min 0 {*}$core_arrival $core_scan_inputs
set_output_delay -max $scan_delay {*}$core_arrival $core_scan_outputs
set_output_delay -min 0 {*}$core_arrival $core_scan_outputs
set_input_delay -max [expr {$pclk_period / 2}] {*}$apb_arrival $apb_scan_inputs
set_input_delay -min 0 {*}$apb_arrival $apb_scan_inputs
set_output_delay -max [expr {$pclk_period / 2}] {*}$apb_arrival $apb_scan_outputs
set_output_delay -min 0 {*}$apb_arrival $apb_scan_outputs

# apb, half the pclk period
set apb_delay [expr {$pclk_period / 2}]
set_input_delay -max $apb_delay {*}$apb_arrival [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay -min 0 {*}$apb_arrival [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay -max $apb_delay {*}$apb_arrival [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay -min 0 {*}$apb_arrival [get_ports {apb_prdata* apb_pready apb_pslverr}]

# resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n asserts asynchronously into the core reset synchronizer, whose release is resynchronized, so only its wire delay is bounded
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn asserts asynchronously into the apb reset synchronizer, whose release is resynchronized, so only its wire delay is bounded
set_max_delay 1176 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk to pclk: the occupancy snapshot is held under the request and acknowledge handshake and the acknowledge enters a synchronizer, so only the wire delay is bounded
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk: bank enables, the status clear and the request enter synchronizers, so only the wire delay is bounded
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
