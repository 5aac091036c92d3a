name,figure,value
bosham_pcu,bench_cycles,7032
bosham_pcu,bench_fullload_from_ns,4822.8
bosham_pcu,bench_fullload_rate_pct,100.5
bosham_pcu,bench_fullload_to_ns,6106
bosham_pcu,bench_idle_from_ns,616.8
bosham_pcu,bench_idle_to_ns,2023.8
bosham_pcu,bench_lookup_latency_cycles,9
bosham_pcu,bench_quarter_from_ns,523
bosham_pcu,bench_quarter_to_ns,3516.2
bosham_pcu,cell_area_um2,12355
bosham_pcu,core_area_um2,374088
bosham_pcu,die_area_um2,374556
bosham_pcu,excepted_endpoints,7614
bosham_pcu,exceptions,29
bosham_pcu,hold_slack_ns,-0.021899
bosham_pcu,max_delays_ns,0.9375
bosham_pcu,period_ns,0.9375
bosham_pcu,power_mw,794.446
bosham_pcu,setup_slack_ns,-0.070947
bosham_pcu,synth_cells,42945
bosham_pcu,timed_endpoints,88876
bosham_pcu,wire_length_um,1.5849e+06
pcu_lane,bench_cycles,7032
pcu_lane,bench_fullload_from_ns,4822.8
pcu_lane,bench_fullload_rate_pct,100.5
pcu_lane,bench_fullload_to_ns,6106
pcu_lane,bench_idle_from_ns,616.8
pcu_lane,bench_idle_to_ns,2023.8
pcu_lane,bench_lookup_latency_cycles,9
pcu_lane,bench_quarter_from_ns,523
pcu_lane,bench_quarter_to_ns,3516.2
pcu_lane,cell_area_um2,7006.64
pcu_lane,core_area_um2,33686.7
pcu_lane,die_area_um2,34087.3
pcu_lane,excepted_endpoints,0
pcu_lane,exceptions,7
pcu_lane,hold_slack_ns,0.005274
pcu_lane,period_ns,0.9375
pcu_lane,power_mw,97.1572
pcu_lane,setup_slack_ns,0.007677
pcu_lane,synth_cells,36051
pcu_lane,timed_endpoints,49750
pcu_lane,wire_length_um,547235
