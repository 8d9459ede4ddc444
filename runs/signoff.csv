name,figure,value
fcp,bench_frame_cycles,8224
fcp,bench_latency_cycles,25
fcp,cell_area_um2,9075.69
fcp,core_area_um2,41570.5
fcp,die_area_um2,43397.5
fcp,excepted_endpoints,232
fcp,exceptions,18
fcp,hold_slack_ns,0.004533
fcp,max_delays_ns,0.889
fcp,period_ns,0.889
fcp,power_mw,29.5415
fcp,setup_slack_ns,0.034136
fcp,synth_cells,63811
fcp,timed_endpoints,31520
fcp,wire_length_um,514976
fcp_1200,bench_frame_cycles,8224
fcp_1200,bench_latency_cycles,25
fcp_1200,cell_area_um2,9249.2
fcp_1200,core_area_um2,41570.5
fcp_1200,die_area_um2,43397.5
fcp_1200,excepted_endpoints,232
fcp_1200,exceptions,18
fcp_1200,hold_slack_ns,0.008576
fcp_1200,max_delays_ns,0.833
fcp_1200,period_ns,0.833
fcp_1200,power_mw,30.123
fcp_1200,setup_slack_ns,0.036691
fcp_1200,synth_cells,63880
fcp_1200,timed_endpoints,31522
fcp_1200,wire_length_um,524449
