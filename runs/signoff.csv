name,figure,value
txenc,bench_strobe_latency,8
txenc,bench_symbol_cycles,16387
txenc,bench_tones_per_cycle,2
txenc,cell_area_um2,1.42604e+06
txenc,core_area_um2,1.31907e+07
txenc,die_area_um2,1.34151e+07
txenc,excepted_endpoints,1230
txenc,exceptions,16
txenc,hold_slack_ns,0.153381
txenc,max_delays_ns,51.428
txenc,period_ns,11.428
txenc,power_mw,69.1822
txenc,setup_slack_ns,0.698732
txenc,symbol_tone_slots,32774
txenc,synth_cells,64531
txenc,timed_endpoints,57892
txenc,wire_length_um,9.07114e+06
