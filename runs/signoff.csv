name,figure,value
csi_top,bench_latency_cycles,27
csi_top,bench_symbol_cycles,5617
csi_top,bench_window_taps,5
csi_top,cell_area_um2,1.43937e+06
csi_top,core_area_um2,3.31817e+06
csi_top,die_area_um2,3.39992e+06
csi_top,excepted_endpoints,404
csi_top,exceptions,10
csi_top,hold_slack_ns,0.004948
csi_top,latency_allowance,30
csi_top,max_delays_ns,8.695
csi_top,period_ns,8.695
csi_top,power_mw,94.1968
csi_top,setup_slack_ns,0.134521
csi_top,synth_cells,71469
csi_top,timed_endpoints,53413
csi_top,wire_length_um,3.88519e+06
csi_top_compact,bench_latency_cycles,27
csi_top_compact,bench_symbol_cycles,5617
csi_top_compact,bench_window_taps,5
csi_top_compact,cell_area_um2,1.46932e+06
csi_top_compact,core_area_um2,2.99855e+06
csi_top_compact,die_area_um2,3.07694e+06
csi_top_compact,excepted_endpoints,402
csi_top_compact,exceptions,10
csi_top_compact,hold_slack_ns,0.011876
csi_top_compact,latency_allowance,30
csi_top_compact,max_delays_ns,8.695
csi_top_compact,period_ns,8.695
csi_top_compact,power_mw,95.1664
csi_top_compact,setup_slack_ns,0.098964
csi_top_compact,synth_cells,71552
csi_top_compact,timed_endpoints,53543
csi_top_compact,wire_length_um,3.9014e+06
csi_top_compact_eco,cell_area_um2,1.46937e+06
csi_top_compact_eco,core_area_um2,2.99855e+06
csi_top_compact_eco,die_area_um2,3.07694e+06
csi_top_compact_eco,excepted_endpoints,400
csi_top_compact_eco,exceptions,10
csi_top_compact_eco,hold_slack_ns,0.023274
csi_top_compact_eco,max_delays_ns,8.695
csi_top_compact_eco,period_ns,8.695
csi_top_compact_eco,power_mw,95.1144
csi_top_compact_eco,setup_slack_ns,0.10997
csi_top_compact_eco,synth_cells,71305
csi_top_compact_eco,timed_endpoints,53523
csi_top_compact_eco,wire_length_um,3.86742e+06
csi_top_eco,bench_latency_cycles,27
csi_top_eco,bench_symbol_cycles,5617
csi_top_eco,bench_window_taps,5
csi_top_eco,cell_area_um2,1.44162e+06
csi_top_eco,core_area_um2,3.31817e+06
csi_top_eco,die_area_um2,3.39992e+06
csi_top_eco,excepted_endpoints,404
csi_top_eco,exceptions,10
csi_top_eco,hold_slack_ns,0.009623
csi_top_eco,latency_allowance,30
csi_top_eco,max_delays_ns,8.695
csi_top_eco,period_ns,8.695
csi_top_eco,power_mw,94.229
csi_top_eco,setup_slack_ns,0.183385
csi_top_eco,synth_cells,71469
csi_top_eco,timed_endpoints,53413
csi_top_eco,wire_length_um,3.88982e+06
