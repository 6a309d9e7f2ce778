name,figure,value
txenc,bench_strobe_latency,8
txenc,bench_symbol_cycles,16387
txenc,bench_tones_per_cycle,2
txenc,cell_area_um2,1.49171e+06
txenc,core_area_um2,1.31907e+07
txenc,die_area_um2,1.34151e+07
txenc,excepted_endpoints,1230
txenc,exceptions,16
txenc,hold_slack_ns,0.138347
txenc,max_delays_ns,51.428
txenc,period_ns,11.428
txenc,power_mw,70.7859
txenc,setup_slack_ns,0.322092
txenc,symbol_tone_slots,32774
txenc,synth_cells,72668
txenc,timed_endpoints,59625
txenc,wire_length_um,1.01411e+07
txenc_revb,bench_strobe_latency,8
txenc_revb,bench_symbol_cycles,16384
txenc_revb,bench_tones_per_cycle,2
txenc_revb,cell_area_um2,1.49171e+06
txenc_revb,core_area_um2,1.31907e+07
txenc_revb,die_area_um2,1.34151e+07
txenc_revb,excepted_endpoints,1246
txenc_revb,exceptions,16
txenc_revb,hold_slack_ns,0.138287
txenc_revb,max_delays_ns,51.428
txenc_revb,period_ns,11.428
txenc_revb,power_mw,70.7678
txenc_revb,setup_slack_ns,0.321639
txenc_revb,symbol_tone_slots,32768
txenc_revb,symbol_tone_slots_revb,32768
txenc_revb,synth_cells,72520
txenc_revb,timed_endpoints,59635
txenc_revb,wire_length_um,1.01469e+07
