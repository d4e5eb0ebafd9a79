name,figure,value
mps,bench_beam_interval_cycles,4
mps,bench_cycles,8434
mps,bench_latency_cycles,14
mps,cell_area_um2,999435
mps,core_area_um2,2.85383e+06
mps,die_area_um2,2.98253e+06
mps,excepted_endpoints,10
mps,exceptions,7
mps,hold_slack_ns,0.024592
mps,max_delays_ns,15
mps,period_ns,7.27
mps,power_mw,100.564
mps,setup_slack_ns,0.631666
mps,synth_cells,84734
mps,timed_endpoints,44318
mps,wire_length_um,3.01569e+06
mps_150,bench_beam_interval_cycles,4
mps_150,bench_cycles,8434
mps_150,bench_latency_cycles,14
mps_150,cell_area_um2,999435
mps_150,core_area_um2,2.85383e+06
mps_150,die_area_um2,2.98253e+06
mps_150,excepted_endpoints,10
mps_150,exceptions,7
mps_150,hold_slack_ns,0.024592
mps_150,max_delays_ns,15
mps_150,period_ns,6.666
mps_150,power_mw,109.675
mps_150,setup_slack_ns,0.027666
mps_150,synth_cells,84734
mps_150,timed_endpoints,44318
mps_150,wire_length_um,3.01569e+06
mps_eco,bench_beam_interval_cycles,4
mps_eco,bench_cycles,8434
mps_eco,bench_latency_cycles,14
mps_eco,cell_area_um2,1.0007e+06
mps_eco,core_area_um2,2.85383e+06
mps_eco,die_area_um2,2.98253e+06
mps_eco,eco_cells_changed,0
mps_eco,excepted_endpoints,10
mps_eco,exceptions,7
mps_eco,hold_slack_ns,0.024703
mps_eco,max_delays_ns,15
mps_eco,period_ns,7.27
mps_eco,power_mw,100.732
mps_eco,setup_slack_ns,0.630441
mps_eco,synth_cells,84875
mps_eco,timed_endpoints,44366
mps_eco,wire_length_um,3.03984e+06
