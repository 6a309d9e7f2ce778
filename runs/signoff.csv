name,figure,value
txenc,bench_strobe_latency,8
txenc,bench_symbol_cycles,16387
txenc,bench_tones_per_cycle,2
txenc,cell_area_um2,1.47707e+06
txenc,core_area_um2,1.31907e+07
txenc,die_area_um2,1.34151e+07
txenc,excepted_endpoints,1234
txenc,exceptions,16
txenc,hold_slack_ns,0.130222
txenc,max_delays_ns,51.428
txenc,period_ns,11.428
txenc,power_mw,72.3178
txenc,setup_slack_ns,0.246661
txenc,symbol_tone_slots,32774
txenc,synth_cells,70603
txenc,timed_endpoints,59627
txenc,wire_length_um,9.80943e+06
txenc_revb,bench_strobe_latency,8
txenc_revb,bench_symbol_cycles,16384
txenc_revb,bench_tones_per_cycle,2
txenc_revb,cell_area_um2,1.47707e+06
txenc_revb,core_area_um2,1.31907e+07
txenc_revb,die_area_um2,1.34151e+07
txenc_revb,excepted_endpoints,1250
txenc_revb,exceptions,16
txenc_revb,hold_slack_ns,0.130222
txenc_revb,max_delays_ns,51.428
txenc_revb,period_ns,11.428
txenc_revb,power_mw,72.3035
txenc_revb,setup_slack_ns,0.245295
txenc_revb,symbol_tone_slots,32768
txenc_revb,symbol_tone_slots_revb,32768
txenc_revb,synth_cells,69748
txenc_revb,timed_endpoints,59637
txenc_revb,wire_length_um,9.81584e+06
