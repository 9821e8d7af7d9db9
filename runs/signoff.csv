name,figure,value
tdec,bench_cycles,112796
tdec,bench_end_to_end_mbps,22.66
tdec,bench_throughput_mbps,24.69
tdec,cell_area_um2,238597
tdec,core_area_um2,1.21644e+07
tdec,die_area_um2,1.21906e+07
tdec,excepted_endpoints,396
tdec,exceptions,11
tdec,hold_slack_ns,0.148963
tdec,max_delays_ns,9.615
tdec,outline_aspect,0.982219
tdec,period_ns,9.615
tdec,power_mw,239.061
tdec,setup_slack_ns,0.732824
tdec,synth_cells,9329
tdec,timed_endpoints,13074
tdec,wire_length_um,950935
tdec_engine,bench_burst_cycles,35527
tdec_engine,bench_decode_cycles,33482
tdec_engine,cell_area_um2,437924
tdec_engine,core_area_um2,2.54578e+06
tdec_engine,die_area_um2,2.618e+06
tdec_engine,excepted_endpoints,12
tdec_engine,exceptions,7
tdec_engine,hold_slack_ns,0.099883
tdec_engine,max_delays_ns,9.615
tdec_engine,period_ns,9.615
tdec_engine,power_mw,57.1571
tdec_engine,setup_slack_ns,0
tdec_engine,synth_cells,25069
tdec_engine,timed_endpoints,13689
tdec_engine,wire_length_um,1.27805e+06
