name,figure,value
margilan_rve,bench_chirp_cycles,717
margilan_rve,bench_chirp_cycles_slow,717
margilan_rve,bench_pair_latency_cycles,633
margilan_rve,bench_pair_latency_cycles_slow,626
margilan_rve,cell_area_um2,1.5869e+06
margilan_rve,core_area_um2,3.73932e+06
margilan_rve,die_area_um2,3.7707e+06
margilan_rve,excepted_endpoints,1896
margilan_rve,exceptions,28
margilan_rve,hold_slack_ns,0.052823
margilan_rve,max_delays_ns,26
margilan_rve,period_ns,7.143
margilan_rve,power_mw,83.6091
margilan_rve,setup_slack_ns,0.548662
margilan_rve,synth_cells,81413
margilan_rve,timed_endpoints,158495
margilan_rve,wire_length_um,3.98177e+06
