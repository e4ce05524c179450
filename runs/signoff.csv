name,figure,value
artery_xbar,bench_burst_cycles,8
artery_xbar,bench_latency_cycles,10
artery_xbar,cell_area_um2,5974.59
artery_xbar,core_area_um2,104640
artery_xbar,die_area_um2,104640
artery_xbar,excepted_endpoints,701
artery_xbar,exceptions,17
artery_xbar,hold_slack_ns,0.006482
artery_xbar,max_delays_ns,10.943
artery_xbar,period_ns,0.943
artery_xbar,power_mw,97.9817
artery_xbar,setup_slack_ns,0.025078
artery_xbar,synth_cells,25619
artery_xbar,timed_endpoints,41215
artery_xbar,wire_length_um,438539
artery_xbar_1g12,bench_burst_cycles,8
artery_xbar_1g12,bench_latency_cycles,10
artery_xbar_1g12,cell_area_um2,6551.63
artery_xbar_1g12,core_area_um2,104640
artery_xbar_1g12,die_area_um2,104640
artery_xbar_1g12,excepted_endpoints,701
artery_xbar_1g12,exceptions,17
artery_xbar_1g12,hold_slack_ns,0.006451
artery_xbar_1g12,max_delays_ns,10.893
artery_xbar_1g12,period_ns,0.893
artery_xbar_1g12,power_mw,102.488
artery_xbar_1g12,setup_slack_ns,0.014622
artery_xbar_1g12,synth_cells,26088
artery_xbar_1g12,timed_endpoints,41215
artery_xbar_1g12,wire_length_um,457990
artery_xbar_1g12_eco,bench_burst_cycles,8
artery_xbar_1g12_eco,bench_latency_cycles,10
artery_xbar_1g12_eco,cell_area_um2,6590.57
artery_xbar_1g12_eco,core_area_um2,104640
artery_xbar_1g12_eco,die_area_um2,104640
artery_xbar_1g12_eco,excepted_endpoints,3935
artery_xbar_1g12_eco,exceptions,21
artery_xbar_1g12_eco,hold_slack_ns,0.005918
artery_xbar_1g12_eco,max_delays_ns,10.893
artery_xbar_1g12_eco,multicycles,4
artery_xbar_1g12_eco,period_ns,0.893
artery_xbar_1g12_eco,power_mw,104.096
artery_xbar_1g12_eco,setup_slack_ns,0.013634
artery_xbar_1g12_eco,synth_cells,25957
artery_xbar_1g12_eco,timed_endpoints,41239
artery_xbar_1g12_eco,wire_length_um,464977
artery_xbar_eco,bench_burst_cycles,8
artery_xbar_eco,bench_latency_cycles,10
artery_xbar_eco,cell_area_um2,6013.55
artery_xbar_eco,core_area_um2,104640
artery_xbar_eco,die_area_um2,104640
artery_xbar_eco,excepted_endpoints,3935
artery_xbar_eco,exceptions,21
artery_xbar_eco,hold_slack_ns,-0.005581
artery_xbar_eco,max_delays_ns,10.943
artery_xbar_eco,multicycles,4
artery_xbar_eco,period_ns,0.943
artery_xbar_eco,power_mw,99.4108
artery_xbar_eco,setup_slack_ns,0.024126
artery_xbar_eco,synth_cells,25504
artery_xbar_eco,timed_endpoints,41239
artery_xbar_eco,wire_length_um,444839
port_slice,bench_burst_cycles,8
port_slice,bench_latency_cycles,10
port_slice,cell_area_um2,6328.83
port_slice,core_area_um2,10076.5
port_slice,die_area_um2,10542.4
port_slice,excepted_endpoints,20
port_slice,exceptions,6
port_slice,hold_slack_ns,0.011203
port_slice,period_ns,0.943
port_slice,power_mw,11.6182
port_slice,setup_slack_ns,0.023752
port_slice,synth_cells,28240
port_slice,timed_endpoints,40424
port_slice,wire_length_um,252213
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
