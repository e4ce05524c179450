name,figure,value
artery_xbar,bench_burst_cycles,8
artery_xbar,bench_latency_cycles,10
artery_xbar,cell_area_um2,6047.3
artery_xbar,core_area_um2,104640
artery_xbar,die_area_um2,104640
artery_xbar,excepted_endpoints,707
artery_xbar,exceptions,17
artery_xbar,hold_slack_ns,0.004757
artery_xbar,max_delays_ns,10.943
artery_xbar,period_ns,0.943
artery_xbar,power_mw,102.706
artery_xbar,setup_slack_ns,0.023788
artery_xbar,synth_cells,25342
artery_xbar,timed_endpoints,41221
artery_xbar,wire_length_um,456891
artery_xbar_1g12,bench_burst_cycles,8
artery_xbar_1g12,bench_latency_cycles,10
artery_xbar_1g12,cell_area_um2,6084.45
artery_xbar_1g12,core_area_um2,104640
artery_xbar_1g12,die_area_um2,104640
artery_xbar_1g12,excepted_endpoints,707
artery_xbar_1g12,exceptions,17
artery_xbar_1g12,hold_slack_ns,0.005948
artery_xbar_1g12,max_delays_ns,10.893
artery_xbar_1g12,period_ns,0.893
artery_xbar_1g12,power_mw,103.553
artery_xbar_1g12,setup_slack_ns,0.035191
artery_xbar_1g12,synth_cells,26169
artery_xbar_1g12,timed_endpoints,41221
artery_xbar_1g12,wire_length_um,463906
artery_xbar_1g12_eco,bench_burst_cycles,8
artery_xbar_1g12_eco,bench_latency_cycles,10
artery_xbar_1g12_eco,cell_area_um2,6123.24
artery_xbar_1g12_eco,cells_added_or_moved,288
artery_xbar_1g12_eco,core_area_um2,104640
artery_xbar_1g12_eco,die_area_um2,104640
artery_xbar_1g12_eco,excepted_endpoints,3943
artery_xbar_1g12_eco,exceptions,21
artery_xbar_1g12_eco,hold_slack_ns,0.00575
artery_xbar_1g12_eco,max_delays_ns,10.893
artery_xbar_1g12_eco,multicycles,4
artery_xbar_1g12_eco,period_ns,0.893
artery_xbar_1g12_eco,power_mw,105.111
artery_xbar_1g12_eco,setup_slack_ns,0.020579
artery_xbar_1g12_eco,synth_cells,26261
artery_xbar_1g12_eco,timed_endpoints,41245
artery_xbar_1g12_eco,wire_length_um,469446
artery_xbar_eco,bench_burst_cycles,8
artery_xbar_eco,bench_latency_cycles,10
artery_xbar_eco,cell_area_um2,6085.98
artery_xbar_eco,cells_added_or_moved,287
artery_xbar_eco,core_area_um2,104640
artery_xbar_eco,die_area_um2,104640
artery_xbar_eco,excepted_endpoints,3939
artery_xbar_eco,exceptions,21
artery_xbar_eco,hold_slack_ns,0.003987
artery_xbar_eco,max_delays_ns,10.943
artery_xbar_eco,multicycles,4
artery_xbar_eco,period_ns,0.943
artery_xbar_eco,power_mw,104.21
artery_xbar_eco,setup_slack_ns,0.022088
artery_xbar_eco,synth_cells,25859
artery_xbar_eco,timed_endpoints,41245
artery_xbar_eco,wire_length_um,462843
port_slice,bench_burst_cycles,8
port_slice,bench_latency_cycles,10
port_slice,cell_area_um2,6797.46
port_slice,core_area_um2,10076.5
port_slice,die_area_um2,10542.4
port_slice,excepted_endpoints,20
port_slice,exceptions,6
port_slice,hold_slack_ns,0.009849
port_slice,period_ns,0.943
port_slice,power_mw,12.2088
port_slice,setup_slack_ns,0.020375
port_slice,synth_cells,30722
port_slice,timed_endpoints,43514
port_slice,wire_length_um,249531
port_slice_1g12,bench_burst_cycles,8
port_slice_1g12,bench_latency_cycles,10
port_slice_1g12,cell_area_um2,6850.89
port_slice_1g12,core_area_um2,10076.5
port_slice_1g12,die_area_um2,10542.4
port_slice_1g12,excepted_endpoints,20
port_slice_1g12,exceptions,6
port_slice_1g12,hold_slack_ns,4e-05
port_slice_1g12,period_ns,0.893
port_slice_1g12,power_mw,12.2766
port_slice_1g12,setup_slack_ns,0.021883
port_slice_1g12,synth_cells,30662
port_slice_1g12,timed_endpoints,43514
port_slice_1g12,wire_length_um,258003
