name,figure,value
mps,bench_beam_interval_cycles,4
mps,bench_cycles,8434
mps,bench_latency_cycles,14
mps,cell_area_um2,903499
mps,core_area_um2,2.72975e+06
mps,die_area_um2,2.85565e+06
mps,excepted_endpoints,10
mps,exceptions,7
mps,hold_slack_ns,-0.070623
mps,max_delays_ns,15
mps,period_ns,7.27
mps,power_mw,87.0949
mps,setup_slack_ns,-0.321465
mps,synth_cells,47027
mps,timed_endpoints,40550
mps,wire_length_um,2.95499e+06
