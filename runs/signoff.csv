name,figure,value
mps,bench_beam_interval_cycles,4
mps,bench_cycles,8434
mps,bench_latency_cycles,14
mps,cell_area_um2,974725
mps,core_area_um2,2.85383e+06
mps,die_area_um2,2.98253e+06
mps,excepted_endpoints,10
mps,exceptions,7
mps,hold_slack_ns,0.083035
mps,max_delays_ns,15
mps,period_ns,7.27
mps,power_mw,98.5898
mps,setup_slack_ns,0.08488
mps,synth_cells,85117
mps,timed_endpoints,43358
mps,wire_length_um,3.16781e+06
mps_eco,bench_beam_interval_cycles,4
mps_eco,bench_cycles,8434
mps_eco,bench_latency_cycles,14
mps_eco,cell_area_um2,973818
mps_eco,core_area_um2,2.85383e+06
mps_eco,die_area_um2,2.98253e+06
mps_eco,eco_cells_changed,57
mps_eco,excepted_endpoints,10
mps_eco,exceptions,7
mps_eco,hold_slack_ns,0.083096
mps_eco,max_delays_ns,15
mps_eco,period_ns,7.27
mps_eco,power_mw,98.7407
mps_eco,setup_slack_ns,0.069811
mps_eco,synth_cells,84963
mps_eco,timed_endpoints,43406
mps_eco,wire_length_um,3.1888e+06
