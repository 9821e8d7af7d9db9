name,figure,value
tdec,bench_cycles,112796
tdec,bench_end_to_end_mbps,22.66
tdec,bench_throughput_mbps,24.69
tdec,cell_area_um2,246163
tdec,core_area_um2,1.21644e+07
tdec,die_area_um2,1.21906e+07
tdec,excepted_endpoints,396
tdec,exceptions,11
tdec,hold_slack_ns,0.12787
tdec,max_delays_ns,9.615
tdec,outline_aspect,0.982219
tdec,period_ns,9.615
tdec,power_mw,214.927
tdec,setup_slack_ns,0.747029
tdec,synth_cells,9360
tdec,timed_endpoints,13074
tdec,wire_length_um,952737
tdec_eco,bench_cycles,112796
tdec_eco,bench_end_to_end_mbps,22.66
tdec_eco,bench_throughput_mbps,24.69
tdec_eco,cell_area_um2,246163
tdec_eco,core_area_um2,1.21644e+07
tdec_eco,die_area_um2,1.21906e+07
tdec_eco,excepted_endpoints,396
tdec_eco,exceptions,11
tdec_eco,hold_slack_ns,0.12787
tdec_eco,max_delays_ns,9.615
tdec_eco,outline_aspect,0.982219
tdec_eco,period_ns,9.615
tdec_eco,power_mw,214.676
tdec_eco,setup_slack_ns,0.747029
tdec_eco,synth_cells,9360
tdec_eco,timed_endpoints,13074
tdec_eco,wire_length_um,952737
tdec_engine,bench_burst_cycles,35527
tdec_engine,bench_decode_cycles,33482
tdec_engine,cell_area_um2,449327
tdec_engine,core_area_um2,2.54578e+06
tdec_engine,die_area_um2,2.618e+06
tdec_engine,excepted_endpoints,12
tdec_engine,exceptions,7
tdec_engine,hold_slack_ns,0.091378
tdec_engine,max_delays_ns,9.615
tdec_engine,period_ns,9.615
tdec_engine,power_mw,51.161
tdec_engine,setup_slack_ns,0
tdec_engine,synth_cells,25013
tdec_engine,timed_endpoints,13725
tdec_engine,wire_length_um,1.31385e+06
tdec_engine_eco,bench_burst_cycles,35527
tdec_engine_eco,bench_decode_cycles,33482
tdec_engine_eco,cell_area_um2,449327
tdec_engine_eco,core_area_um2,2.54578e+06
tdec_engine_eco,die_area_um2,2.618e+06
tdec_engine_eco,excepted_endpoints,12
tdec_engine_eco,exceptions,7
tdec_engine_eco,hold_slack_ns,0.091369
tdec_engine_eco,max_delays_ns,9.615
tdec_engine_eco,period_ns,9.615
tdec_engine_eco,power_mw,51.0956
tdec_engine_eco,setup_slack_ns,0
tdec_engine_eco,synth_cells,25006
tdec_engine_eco,timed_endpoints,13725
tdec_engine_eco,wire_length_um,1.31399e+06
