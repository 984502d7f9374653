name,figure,value
rugao_demod,bench_cycles_per_symbol,256
rugao_demod,bench_latency_cycles,876
rugao_demod,bench_latency_spread_cycles,0
rugao_demod,bench_llrs_per_symbol,2016
rugao_demod,cell_area_um2,20877.2
rugao_demod,core_area_um2,42515.3
rugao_demod,die_area_um2,44423.5
rugao_demod,excepted_endpoints,12
rugao_demod,exceptions,6
rugao_demod,hold_slack_ns,-0.005586
rugao_demod,latency_run_spread_cycles,0
rugao_demod,max_delays_ns,0.947
rugao_demod,period_ns,0.947
rugao_demod,power_mw,130.684
rugao_demod,setup_slack_ns,0.008849
rugao_demod,synth_cells,144145
rugao_demod,timed_endpoints,69866
rugao_demod,wire_length_um,661572
