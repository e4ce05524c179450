name,figure,value
artery_xbar,bench_burst_cycles,8
artery_xbar,bench_latency_cycles,10
artery_xbar,cell_area_um2,6189.34
artery_xbar,core_area_um2,104640
artery_xbar,die_area_um2,104640
artery_xbar,excepted_endpoints,701
artery_xbar,exceptions,17
artery_xbar,hold_slack_ns,0.006326
artery_xbar,max_delays_ns,10.943
artery_xbar,period_ns,0.943
artery_xbar,power_mw,98.0756
artery_xbar,setup_slack_ns,0.016643
artery_xbar,synth_cells,25222
artery_xbar,timed_endpoints,41215
artery_xbar,wire_length_um,442897
artery_xbar_eco,bench_burst_cycles,8
artery_xbar_eco,bench_latency_cycles,10
artery_xbar_eco,cell_area_um2,6227.91
artery_xbar_eco,core_area_um2,104640
artery_xbar_eco,die_area_um2,104640
artery_xbar_eco,excepted_endpoints,3937
artery_xbar_eco,exceptions,21
artery_xbar_eco,hold_slack_ns,0.005176
artery_xbar_eco,max_delays_ns,10.943
artery_xbar_eco,multicycles,4
artery_xbar_eco,period_ns,0.943
artery_xbar_eco,power_mw,99.4836
artery_xbar_eco,setup_slack_ns,0.020763
artery_xbar_eco,synth_cells,25369
artery_xbar_eco,timed_endpoints,41239
artery_xbar_eco,wire_length_um,449580
port_slice,bench_burst_cycles,8
port_slice,bench_latency_cycles,10
port_slice,cell_area_um2,6399.16
port_slice,core_area_um2,10076.5
port_slice,die_area_um2,10542.4
port_slice,excepted_endpoints,20
port_slice,exceptions,6
port_slice,hold_slack_ns,0.009004
port_slice,period_ns,0.943
port_slice,power_mw,11.6336
port_slice,setup_slack_ns,0.020355
port_slice,synth_cells,28240
port_slice,timed_endpoints,40424
port_slice,wire_length_um,240731
port_slice_1g12,bench_burst_cycles,8
port_slice_1g12,bench_latency_cycles,10
port_slice_1g12,cell_area_um2,6490.43
port_slice_1g12,core_area_um2,10076.5
port_slice_1g12,die_area_um2,10542.4
port_slice_1g12,excepted_endpoints,20
port_slice_1g12,exceptions,6
port_slice_1g12,hold_slack_ns,0.008975
port_slice_1g12,period_ns,0.893
port_slice_1g12,power_mw,12.1154
port_slice_1g12,setup_slack_ns,0.018137
port_slice_1g12,synth_cells,28385
port_slice_1g12,timed_endpoints,40424
port_slice_1g12,wire_length_um,241938
