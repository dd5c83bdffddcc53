name,figure,value
bauxite_iq,bench_apb_max_wait,5
bauxite_iq,bench_cycles,2528
bauxite_iq,bench_flushes,225
bauxite_iq,bench_issue_rate,4.0025
bauxite_iq,bench_offer_rate,4
bauxite_iq,bench_peak_issue,6
bauxite_iq,bench_single_bank_rate,1
bauxite_iq,bench_starve_max_wait,4
bauxite_iq,bench_steady_end_ns,2793
bauxite_iq,bench_steady_start_ns,441
bauxite_iq,bench_uops,9320
bauxite_iq,cell_area_um2,3112.83
bauxite_iq,core_area_um2,27248.6
bauxite_iq,die_area_um2,27460.7
bauxite_iq,excepted_endpoints,148
bauxite_iq,exceptions,9
bauxite_iq,hold_slack_ns,0.008381
bauxite_iq,max_delays_ns,1.176
bauxite_iq,period_ns,1.176
bauxite_iq,power_mw,132.604
bauxite_iq,setup_slack_ns,0.021571
bauxite_iq,synth_cells,16638
bauxite_iq,timed_endpoints,14456
bauxite_iq,wire_length_um,319063
iq_bank,bench_apb_max_wait,5
iq_bank,bench_cycles,2528
iq_bank,bench_flushes,225
iq_bank,bench_issue_rate,4.0025
iq_bank,bench_offer_rate,4
iq_bank,bench_peak_issue,6
iq_bank,bench_single_bank_rate,1
iq_bank,bench_starve_max_wait,4
iq_bank,bench_steady_end_ns,2793
iq_bank,bench_steady_start_ns,441
iq_bank,bench_uops,9320
iq_bank,cell_area_um2,2291.54
iq_bank,core_area_um2,4651.37
iq_bank,die_area_um2,4717.85
iq_bank,excepted_endpoints,0
iq_bank,exceptions,1
iq_bank,hold_slack_ns,0.00838
iq_bank,period_ns,1.176
iq_bank,power_mw,29.2286
iq_bank,setup_slack_ns,0.000572
iq_bank,synth_cells,12689
iq_bank,timed_endpoints,7774
iq_bank,wire_length_um,110825
