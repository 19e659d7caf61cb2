name,figure,value
bnc_bank,bench_cycles,8158
bnc_bank,bench_entries,12
bnc_bank,bench_full_load_end_ns,9505.98
bnc_bank,bench_full_load_start_ns,6683.58
bnc_bank,bench_hit_latency,12
bnc_bank,bench_idle_end_ns,6299.03
bnc_bank,bench_idle_start_ns,3476.63
bnc_bank,bench_lookups_per_kcycle,922
bnc_bank,bench_quarter_end_ns,6636.54
bnc_bank,bench_quarter_start_ns,3814.14
bnc_bank,cell_area_um2,7051.79
bnc_bank,core_area_um2,18524.5
bnc_bank,die_area_um2,19788.6
bnc_bank,excepted_endpoints,0
bnc_bank,exceptions,1
bnc_bank,hold_slack_ns,0.011507
bnc_bank,period_ns,1.176
bnc_bank,power_mw,23.1631
bnc_bank,setup_slack_ns,0.034854
bnc_bank,synth_cells,38532
bnc_bank,timed_endpoints,49467
bnc_bank,wire_length_um,368770
bnc_top,bench_cycles,8158
bnc_top,bench_entries,12
bnc_top,bench_full_load_end_ns,9505.98
bnc_top,bench_full_load_start_ns,6683.58
bnc_top,bench_hit_latency,12
bnc_top,bench_idle_end_ns,6299.03
bnc_top,bench_idle_start_ns,3476.63
bnc_top,bench_lookups_per_kcycle,922
bnc_top,bench_quarter_end_ns,6636.54
bnc_top,bench_quarter_start_ns,3814.14
bnc_top,cell_area_um2,9235.98
bnc_top,core_area_um2,277766
bnc_top,die_area_um2,280055
bnc_top,excepted_endpoints,6786
bnc_top,exceptions,5
bnc_top,hold_slack_ns,-0.107696
bnc_top,lookup_rate_margin,64.8571
bnc_top,max_delays_ns,1.176
bnc_top,period_ns,1.176
bnc_top,power_mw,121.568
bnc_top,setup_slack_ns,-0.254477
bnc_top,synth_cells,43282
bnc_top,timed_endpoints,79805
bnc_top,wire_length_um,1.45975e+06
