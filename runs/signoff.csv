name,figure,value
rugao_demod,bench_cycles_per_symbol,256
rugao_demod,bench_latency_cycles,876
rugao_demod,bench_latency_spread_cycles,0
rugao_demod,bench_llrs_per_symbol,2016
rugao_demod,cell_area_um2,19743.1
rugao_demod,core_area_um2,42515.3
rugao_demod,die_area_um2,44423.5
rugao_demod,excepted_endpoints,12
rugao_demod,exceptions,6
rugao_demod,hold_slack_ns,0.009278
rugao_demod,latency_run_spread_cycles,0
rugao_demod,max_delays_ns,0.947
rugao_demod,period_ns,0.947
rugao_demod,power_mw,130.074
rugao_demod,setup_slack_ns,0.004998
rugao_demod,synth_cells,143928
rugao_demod,timed_endpoints,68126
rugao_demod,wire_length_um,663095
rugao_demod_eco1,bench_cycles_per_symbol,256
rugao_demod_eco1,bench_latency_cycles,876
rugao_demod_eco1,bench_latency_spread_cycles,0
rugao_demod_eco1,bench_llrs_per_symbol,2016
rugao_demod_eco1,cell_area_um2,19792.2
rugao_demod_eco1,core_area_um2,41887.8
rugao_demod_eco1,die_area_um2,43782
rugao_demod_eco1,excepted_endpoints,12
rugao_demod_eco1,exceptions,6
rugao_demod_eco1,hold_slack_ns,0.010009
rugao_demod_eco1,latency_run_spread_cycles,0
rugao_demod_eco1,max_delays_ns,0.947
rugao_demod_eco1,period_ns,0.947
rugao_demod_eco1,power_mw,130.56
rugao_demod_eco1,setup_slack_ns,0.003156
rugao_demod_eco1,synth_cells,143881
rugao_demod_eco1,timed_endpoints,68126
rugao_demod_eco1,wire_length_um,686267
