name,figure,value
tre_slice,bench_chain_cycles_per_release,3
tre_slice,bench_cycles,7302
tre_slice,bench_farahead_cycles_per_descriptor,1.929
tre_slice,bench_ingress_cycles_per_descriptor,1.626
tre_slice,bench_inorder_cycles_per_descriptor,1.001
tre_slice,bench_storm_end_ns,6802
tre_slice,bench_storm_start_ns,691
tre_slice,bench_stress_cycles_per_descriptor,2.034
tre_slice,cell_area_um2,9499.37
tre_slice,core_area_um2,38882.7
tre_slice,die_area_um2,40000
tre_slice,excepted_endpoints,156
tre_slice,exceptions,19
tre_slice,hold_slack_ns,0.007983
tre_slice,max_delays_ns,1.25
tre_slice,period_ns,1.25
tre_slice,power_mw,70.1468
tre_slice,setup_slack_ns,0.067784
tre_slice,synth_cells,48118
tre_slice,timed_endpoints,116378
tre_slice,wire_length_um,960117
tre_slice-eco,bench_chain_cycles_per_release,3
tre_slice-eco,bench_cycles,7302
tre_slice-eco,bench_farahead_cycles_per_descriptor,1.929
tre_slice-eco,bench_ingress_cycles_per_descriptor,1.626
tre_slice-eco,bench_inorder_cycles_per_descriptor,1.001
tre_slice-eco,bench_storm_end_ns,6802
tre_slice-eco,bench_storm_start_ns,691
tre_slice-eco,bench_stress_cycles_per_descriptor,2.034
tre_slice-eco,cell_area_um2,9502.06
tre_slice-eco,core_area_um2,38882.7
tre_slice-eco,die_area_um2,40000
tre_slice-eco,excepted_endpoints,156
tre_slice-eco,exceptions,19
tre_slice-eco,hold_slack_ns,0.007983
tre_slice-eco,max_delays_ns,1.25
tre_slice-eco,period_ns,1.25
tre_slice-eco,power_mw,70.1468
tre_slice-eco,setup_slack_ns,0.067784
tre_slice-eco,synth_cells,48018
tre_slice-eco,timed_endpoints,116345
tre_slice-eco,wire_length_um,960299
tre_slice-v2,bench_chain_cycles_per_release,3
tre_slice-v2,bench_cycles,7302
tre_slice-v2,bench_farahead_cycles_per_descriptor,1.929
tre_slice-v2,bench_ingress_cycles_per_descriptor,1.626
tre_slice-v2,bench_inorder_cycles_per_descriptor,1.001
tre_slice-v2,bench_storm_end_ns,6802
tre_slice-v2,bench_storm_start_ns,691
tre_slice-v2,bench_stress_cycles_per_descriptor,2.034
tre_slice-v2,cell_area_um2,9213.15
tre_slice-v2,core_area_um2,38882.7
tre_slice-v2,die_area_um2,40000
tre_slice-v2,excepted_endpoints,88
tre_slice-v2,exceptions,19
tre_slice-v2,hold_slack_ns,0.012
tre_slice-v2,max_delays_ns,1.25
tre_slice-v2,period_ns,1.25
tre_slice-v2,power_mw,69.7418
tre_slice-v2,setup_slack_ns,0.082141
tre_slice-v2,synth_cells,48018
tre_slice-v2,timed_endpoints,116345
tre_slice-v2,wire_length_um,916933
tre_slice-v21,bench_chain_cycles_per_release,3
tre_slice-v21,bench_cycles,7356
tre_slice-v21,bench_farahead_cycles_per_descriptor,1.926
tre_slice-v21,bench_ingress_cycles_per_descriptor,1.637
tre_slice-v21,bench_inorder_cycles_per_descriptor,1.001
tre_slice-v21,bench_storm_end_ns,6842
tre_slice-v21,bench_storm_start_ns,691
tre_slice-v21,bench_stress_cycles_per_descriptor,1.829
tre_slice-v21,cell_area_um2,9474.26
tre_slice-v21,core_area_um2,38882.7
tre_slice-v21,die_area_um2,40000
tre_slice-v21,excepted_endpoints,88
tre_slice-v21,exceptions,19
tre_slice-v21,hold_slack_ns,0.013583
tre_slice-v21,max_delays_ns,1.25
tre_slice-v21,period_ns,1.25
tre_slice-v21,power_mw,70.081
tre_slice-v21,setup_slack_ns,0.070318
tre_slice-v21,synth_cells,50024
tre_slice-v21,timed_endpoints,116903
tre_slice-v21,wire_length_um,940191
tre_slice-v22,bench_chain_cycles_per_release,3
tre_slice-v22,bench_cycles,7356
tre_slice-v22,bench_farahead_cycles_per_descriptor,1.926
tre_slice-v22,bench_ingress_cycles_per_descriptor,1.637
tre_slice-v22,bench_inorder_cycles_per_descriptor,1.001
tre_slice-v22,bench_storm_end_ns,6842
tre_slice-v22,bench_storm_start_ns,691
tre_slice-v22,bench_stress_cycles_per_descriptor,1.829
tre_slice-v22,cell_area_um2,9478.75
tre_slice-v22,core_area_um2,38882.7
tre_slice-v22,die_area_um2,40000
tre_slice-v22,excepted_endpoints,90
tre_slice-v22,exceptions,20
tre_slice-v22,hold_slack_ns,0.011804
tre_slice-v22,max_delays_ns,1.25
tre_slice-v22,period_ns,1.25
tre_slice-v22,power_mw,69.9647
tre_slice-v22,setup_slack_ns,0.071972
tre_slice-v22,synth_cells,49996
tre_slice-v22,timed_endpoints,117221
tre_slice-v22,wire_length_um,955138
tre_slice-v24,bench_chain_cycles_per_release,3
tre_slice-v24,bench_cycles,7356
tre_slice-v24,bench_farahead_cycles_per_descriptor,1.926
tre_slice-v24,bench_ingress_cycles_per_descriptor,1.637
tre_slice-v24,bench_inorder_cycles_per_descriptor,1.001
tre_slice-v24,bench_storm_end_ns,6842
tre_slice-v24,bench_storm_start_ns,691
tre_slice-v24,bench_stress_cycles_per_descriptor,1.829
tre_slice-v24,cell_area_um2,9493.1
tre_slice-v24,core_area_um2,38882.7
tre_slice-v24,die_area_um2,40000
tre_slice-v24,excepted_endpoints,90
tre_slice-v24,exceptions,20
tre_slice-v24,hold_slack_ns,0.011306
tre_slice-v24,max_delays_ns,1.25
tre_slice-v24,period_ns,1.25
tre_slice-v24,power_mw,70.0162
tre_slice-v24,setup_slack_ns,0.071972
tre_slice-v24,synth_cells,49996
tre_slice-v24,timed_endpoints,117221
tre_slice-v24,wire_length_um,959494
