name,figure,value
bauxite_iq,bench_apb_max_wait,5
bauxite_iq,bench_cycles,2494
bauxite_iq,bench_flushes,267
bauxite_iq,bench_issue_rate,4.002
bauxite_iq,bench_merge_cases,405
bauxite_iq,bench_merge_late_tags,678
bauxite_iq,bench_offer_rate,4
bauxite_iq,bench_peak_issue,6
bauxite_iq,bench_single_bank_rate,1
bauxite_iq,bench_starve_late_tags,12
bauxite_iq,bench_starve_max_tag_delay,3
bauxite_iq,bench_status_clear_landed,4
bauxite_iq,bench_steady_end_ns,2793
bauxite_iq,bench_steady_start_ns,441
bauxite_iq,bench_sustained_offer_rate,4
bauxite_iq,bench_sustained_queue,24
bauxite_iq,bench_sustained_rate,4
bauxite_iq,bench_sustained_window,16000
bauxite_iq,bench_uops,9196
bauxite_iq,cell_area_um2,2779.92
bauxite_iq,core_area_um2,27248.6
bauxite_iq,die_area_um2,27460.7
bauxite_iq,excepted_endpoints,148
bauxite_iq,exceptions,9
bauxite_iq,hold_slack_ns,0.004754
bauxite_iq,max_delays_ns,1.176
bauxite_iq,period_ns,1.176
bauxite_iq,power_mw,131.054
bauxite_iq,setup_slack_ns,0.023569
bauxite_iq,synth_cells,14039
bauxite_iq,timed_endpoints,13672
bauxite_iq,wire_length_um,307183
iq_bank,bench_apb_max_wait,5
iq_bank,bench_cycles,2494
iq_bank,bench_flushes,267
iq_bank,bench_issue_rate,4.002
iq_bank,bench_merge_cases,405
iq_bank,bench_merge_late_tags,678
iq_bank,bench_offer_rate,4
iq_bank,bench_peak_issue,6
iq_bank,bench_single_bank_rate,1
iq_bank,bench_starve_late_tags,12
iq_bank,bench_starve_max_tag_delay,3
iq_bank,bench_status_clear_landed,4
iq_bank,bench_steady_end_ns,2793
iq_bank,bench_steady_start_ns,441
iq_bank,bench_sustained_offer_rate,4
iq_bank,bench_sustained_queue,24
iq_bank,bench_sustained_rate,4
iq_bank,bench_sustained_window,16000
iq_bank,bench_uops,9196
iq_bank,cell_area_um2,2302.23
iq_bank,core_area_um2,4651.37
iq_bank,die_area_um2,4717.85
iq_bank,excepted_endpoints,0
iq_bank,exceptions,1
iq_bank,hold_slack_ns,0.008091
iq_bank,period_ns,1.176
iq_bank,power_mw,29.0834
iq_bank,setup_slack_ns,0.002816
iq_bank,synth_cells,12689
iq_bank,timed_endpoints,7774
iq_bank,wire_length_um,111173
