name,figure,value
rugao_demod,bench_cycles_per_symbol,256
rugao_demod,bench_latency_cycles,876
rugao_demod,bench_latency_spread_cycles,0
rugao_demod,bench_llrs_per_symbol,2016
rugao_demod,cell_area_um2,21566.9
rugao_demod,core_area_um2,43784.3
rugao_demod,die_area_um2,45720.5
rugao_demod,excepted_endpoints,12
rugao_demod,exceptions,6
rugao_demod,hold_slack_ns,0.002772
rugao_demod,latency_run_spread_cycles,0
rugao_demod,max_delays_ns,0.947
rugao_demod,period_ns,0.947
rugao_demod,power_mw,134.118
rugao_demod,setup_slack_ns,0.010778
rugao_demod,synth_cells,148651
rugao_demod,timed_endpoints,70718
rugao_demod,wire_length_um,705095
