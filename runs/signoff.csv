name,figure,value
siaya_cot,bench_candidates,32
siaya_cot,bench_cycles,421164
siaya_cot,bench_decode_max_cycles,2123
siaya_cot,bench_occasions,2
siaya_cot,bench_report_latency_max_cycles,48000
siaya_cot,bench_report_latency_min_cycles,48000
siaya_cot,cell_area_um2,10010.8
siaya_cot,core_area_um2,22882.1
siaya_cot,die_area_um2,23549.4
siaya_cot,excepted_endpoints,522
siaya_cot,exceptions,14
siaya_cot,hold_slack_ns,0.007733
siaya_cot,max_delays_ns,11.111
siaya_cot,period_ns,1.111
siaya_cot,power_mw,15.1962
siaya_cot,setup_slack_ns,0.041964
siaya_cot,synth_cells,57195
siaya_cot,timed_endpoints,50106
siaya_cot,wire_length_um,466043
