name,figure,value
siaya_cot,bench_candidates,32
siaya_cot,bench_cycles,421172
siaya_cot,bench_decode_max_cycles,2123
siaya_cot,bench_occasions,2
siaya_cot,bench_report_latency_max_cycles,48000
siaya_cot,bench_report_latency_min_cycles,48000
siaya_cot,cell_area_um2,10221.9
siaya_cot,core_area_um2,22882.1
siaya_cot,die_area_um2,23549.4
siaya_cot,excepted_endpoints,25732
siaya_cot,exceptions,14
siaya_cot,hold_slack_ns,0.00838
siaya_cot,max_delays_ns,12.911
siaya_cot,period_ns,1.111
siaya_cot,power_mw,15.2495
siaya_cot,setup_slack_ns,0.123695
siaya_cot,synth_cells,57735
siaya_cot,timed_endpoints,62972
siaya_cot,wire_length_um,464459
siaya_cot_1ghz,bench_candidates,32
siaya_cot_1ghz,bench_cycles,421172
siaya_cot_1ghz,bench_decode_max_cycles,2123
siaya_cot_1ghz,bench_occasions,2
siaya_cot_1ghz,bench_report_latency_max_cycles,48000
siaya_cot_1ghz,bench_report_latency_min_cycles,48000
siaya_cot_1ghz,cell_area_um2,10221.9
siaya_cot_1ghz,core_area_um2,22882.1
siaya_cot_1ghz,die_area_um2,23549.4
siaya_cot_1ghz,excepted_endpoints,25732
siaya_cot_1ghz,exceptions,14
siaya_cot_1ghz,hold_slack_ns,0.00838
siaya_cot_1ghz,max_delays_ns,11.8
siaya_cot_1ghz,period_ns,1
siaya_cot_1ghz,power_mw,16.8016
siaya_cot_1ghz,setup_slack_ns,0.032904
siaya_cot_1ghz,synth_cells,57735
siaya_cot_1ghz,timed_endpoints,62972
siaya_cot_1ghz,wire_length_um,464459
siaya_cot_l2,bench_candidates,32
siaya_cot_l2,bench_cycles,421172
siaya_cot_l2,bench_decode_max_cycles,2123
siaya_cot_l2,bench_occasions,2
siaya_cot_l2,bench_report_latency_max_cycles,48000
siaya_cot_l2,bench_report_latency_min_cycles,48000
siaya_cot_l2,cell_area_um2,7406.3
siaya_cot_l2,core_area_um2,17929.9
siaya_cot_l2,die_area_um2,18521
siaya_cot_l2,excepted_endpoints,21388
siaya_cot_l2,exceptions,14
siaya_cot_l2,hold_slack_ns,0.008178
siaya_cot_l2,max_delays_ns,12.911
siaya_cot_l2,period_ns,1.111
siaya_cot_l2,power_mw,12.3333
siaya_cot_l2,setup_slack_ns,0.102164
siaya_cot_l2,synth_cells,40322
siaya_cot_l2,timed_endpoints,51832
siaya_cot_l2,wire_length_um,271153
