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
siaya_cot_1ghz_eco,bench_candidates,32
siaya_cot_1ghz_eco,bench_cycles,421172
siaya_cot_1ghz_eco,bench_decode_max_cycles,2123
siaya_cot_1ghz_eco,bench_occasions,2
siaya_cot_1ghz_eco,bench_report_latency_max_cycles,48000
siaya_cot_1ghz_eco,bench_report_latency_min_cycles,48000
siaya_cot_1ghz_eco,cell_area_um2,10195.3
siaya_cot_1ghz_eco,core_area_um2,22882.1
siaya_cot_1ghz_eco,die_area_um2,23549.4
siaya_cot_1ghz_eco,excepted_endpoints,524
siaya_cot_1ghz_eco,exceptions,13
siaya_cot_1ghz_eco,hold_slack_ns,0.007402
siaya_cot_1ghz_eco,max_delays_ns,11
siaya_cot_1ghz_eco,period_ns,1
siaya_cot_1ghz_eco,power_mw,16.9869
siaya_cot_1ghz_eco,setup_slack_ns,0.028505
siaya_cot_1ghz_eco,synth_cells,57230
siaya_cot_1ghz_eco,timed_endpoints,62851
siaya_cot_1ghz_eco,wire_length_um,462145
siaya_cot_eco,bench_candidates,32
siaya_cot_eco,bench_cycles,421172
siaya_cot_eco,bench_decode_max_cycles,2123
siaya_cot_eco,bench_occasions,2
siaya_cot_eco,bench_report_latency_max_cycles,48000
siaya_cot_eco,bench_report_latency_min_cycles,48000
siaya_cot_eco,cell_area_um2,10195.3
siaya_cot_eco,core_area_um2,22882.1
siaya_cot_eco,die_area_um2,23549.4
siaya_cot_eco,excepted_endpoints,524
siaya_cot_eco,exceptions,13
siaya_cot_eco,hold_slack_ns,0.007402
siaya_cot_eco,max_delays_ns,12.111
siaya_cot_eco,period_ns,1.111
siaya_cot_eco,power_mw,15.4167
siaya_cot_eco,setup_slack_ns,0.139505
siaya_cot_eco,synth_cells,57230
siaya_cot_eco,timed_endpoints,62851
siaya_cot_eco,wire_length_um,462145
siaya_cot_l2,bench_candidates,32
siaya_cot_l2,bench_cycles,421172
siaya_cot_l2,bench_decode_max_cycles,2123
siaya_cot_l2,bench_occasions,2
siaya_cot_l2,bench_report_latency_max_cycles,48000
siaya_cot_l2,bench_report_latency_min_cycles,48000
siaya_cot_l2,cell_area_um2,7437.45
siaya_cot_l2,core_area_um2,17929.9
siaya_cot_l2,die_area_um2,18521
siaya_cot_l2,excepted_endpoints,524
siaya_cot_l2,exceptions,13
siaya_cot_l2,hold_slack_ns,0.007284
siaya_cot_l2,max_delays_ns,12.111
siaya_cot_l2,period_ns,1.111
siaya_cot_l2,power_mw,12.2939
siaya_cot_l2,setup_slack_ns,0.147555
siaya_cot_l2,synth_cells,40473
siaya_cot_l2,timed_endpoints,51714
siaya_cot_l2,wire_length_um,268274
