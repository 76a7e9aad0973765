name,figure,value
siaya_cot,bench_candidates,32
siaya_cot,bench_cycles,421164
siaya_cot,bench_decode_max_cycles,2123
siaya_cot,bench_occasions,2
siaya_cot,bench_report_latency_max_cycles,48000
siaya_cot,bench_report_latency_min_cycles,48000
siaya_cot,cell_area_um2,10195.3
siaya_cot,core_area_um2,22882.1
siaya_cot,die_area_um2,23549.4
siaya_cot,excepted_endpoints,522
siaya_cot,exceptions,13
siaya_cot,hold_slack_ns,0.007402
siaya_cot,max_delays_ns,12.111
siaya_cot,period_ns,1.111
siaya_cot,power_mw,15.4162
siaya_cot,setup_slack_ns,0.139629
siaya_cot,synth_cells,57187
siaya_cot,timed_endpoints,62851
siaya_cot,wire_length_um,461431
siaya_cot_1ghz,bench_candidates,32
siaya_cot_1ghz,bench_cycles,421164
siaya_cot_1ghz,bench_decode_max_cycles,2123
siaya_cot_1ghz,bench_occasions,2
siaya_cot_1ghz,bench_report_latency_max_cycles,48000
siaya_cot_1ghz,bench_report_latency_min_cycles,48000
siaya_cot_1ghz,cell_area_um2,10195.3
siaya_cot_1ghz,core_area_um2,22882.1
siaya_cot_1ghz,die_area_um2,23549.4
siaya_cot_1ghz,excepted_endpoints,522
siaya_cot_1ghz,exceptions,13
siaya_cot_1ghz,hold_slack_ns,0.007402
siaya_cot_1ghz,max_delays_ns,11
siaya_cot_1ghz,period_ns,1
siaya_cot_1ghz,power_mw,16.9862
siaya_cot_1ghz,setup_slack_ns,0.028629
siaya_cot_1ghz,synth_cells,57187
siaya_cot_1ghz,timed_endpoints,62851
siaya_cot_1ghz,wire_length_um,461431
