name,figure,value
artery_xbar,bench_burst_cycles,8
artery_xbar,bench_latency_cycles,10
artery_xbar,cell_area_um2,6111.1
artery_xbar,core_area_um2,110312
artery_xbar,die_area_um2,110312
artery_xbar,excepted_endpoints,723
artery_xbar,exceptions,17
artery_xbar,hold_slack_ns,0.008035
artery_xbar,max_delays_ns,10.943
artery_xbar,period_ns,0.943
artery_xbar,power_mw,100.052
artery_xbar,setup_slack_ns,0.028486
artery_xbar,synth_cells,26044
artery_xbar,timed_endpoints,41255
artery_xbar,wire_length_um,471739
artery_xbar_1g12,bench_burst_cycles,8
artery_xbar_1g12,bench_latency_cycles,10
artery_xbar_1g12,cell_area_um2,6134.55
artery_xbar_1g12,core_area_um2,110312
artery_xbar_1g12,die_area_um2,110312
artery_xbar_1g12,excepted_endpoints,723
artery_xbar_1g12,exceptions,17
artery_xbar_1g12,hold_slack_ns,0.008842
artery_xbar_1g12,max_delays_ns,10.893
artery_xbar_1g12,period_ns,0.893
artery_xbar_1g12,power_mw,106.154
artery_xbar_1g12,setup_slack_ns,0.017116
artery_xbar_1g12,synth_cells,25742
artery_xbar_1g12,timed_endpoints,41255
artery_xbar_1g12,wire_length_um,466622
artery_xbar_1g12_eco,bench_burst_cycles,8
artery_xbar_1g12_eco,bench_latency_cycles,10
artery_xbar_1g12_eco,cell_area_um2,6173.81
artery_xbar_1g12_eco,cells_added_or_moved,292
artery_xbar_1g12_eco,core_area_um2,110312
artery_xbar_1g12_eco,die_area_um2,110312
artery_xbar_1g12_eco,excepted_endpoints,3955
artery_xbar_1g12_eco,exceptions,21
artery_xbar_1g12_eco,hold_slack_ns,0.009031
artery_xbar_1g12_eco,max_delays_ns,10.893
artery_xbar_1g12_eco,multicycles,4
artery_xbar_1g12_eco,period_ns,0.893
artery_xbar_1g12_eco,power_mw,107.676
artery_xbar_1g12_eco,setup_slack_ns,0.001824
artery_xbar_1g12_eco,synth_cells,26379
artery_xbar_1g12_eco,timed_endpoints,41279
artery_xbar_1g12_eco,wire_length_um,472958
artery_xbar_eco,bench_burst_cycles,8
artery_xbar_eco,bench_latency_cycles,10
artery_xbar_eco,cell_area_um2,6150.6
artery_xbar_eco,cells_added_or_moved,292
artery_xbar_eco,core_area_um2,110312
artery_xbar_eco,die_area_um2,110312
artery_xbar_eco,excepted_endpoints,3957
artery_xbar_eco,exceptions,21
artery_xbar_eco,hold_slack_ns,0.008035
artery_xbar_eco,max_delays_ns,10.943
artery_xbar_eco,multicycles,4
artery_xbar_eco,period_ns,0.943
artery_xbar_eco,power_mw,101.529
artery_xbar_eco,setup_slack_ns,0.024761
artery_xbar_eco,synth_cells,25792
artery_xbar_eco,timed_endpoints,41279
artery_xbar_eco,wire_length_um,478109
port_slice,bench_burst_cycles,8
port_slice,bench_latency_cycles,10
port_slice,cell_area_um2,6771.14
port_slice,core_area_um2,10699.2
port_slice,die_area_um2,11179
port_slice,excepted_endpoints,20
port_slice,exceptions,6
port_slice,hold_slack_ns,0.010618
port_slice,period_ns,0.943
port_slice,power_mw,11.878
port_slice,setup_slack_ns,0.027012
port_slice,synth_cells,30722
port_slice,timed_endpoints,43514
port_slice,wire_length_um,261262
port_slice_1g12,bench_burst_cycles,8
port_slice_1g12,bench_latency_cycles,10
port_slice_1g12,cell_area_um2,6846.3
port_slice_1g12,core_area_um2,10699.2
port_slice_1g12,die_area_um2,11179
port_slice_1g12,excepted_endpoints,20
port_slice_1g12,exceptions,6
port_slice_1g12,hold_slack_ns,0.004238
port_slice_1g12,period_ns,0.893
port_slice_1g12,power_mw,12.6
port_slice_1g12,setup_slack_ns,0.011991
port_slice_1g12,synth_cells,30662
port_slice_1g12,timed_endpoints,43514
port_slice_1g12,wire_length_um,263625
