name,figure,value
tte,bench_completion_cycles,5
tte,bench_posted_write_cycles,5
tte,cell_area_um2,22308.6
tte,core_area_um2,46632.6
tte,die_area_um2,48555.5
tte,excepted_endpoints,1784
tte,exceptions,16
tte,hold_slack_ns,-0.014368
tte,max_delays_ns,0.9
tte,multicycles,-1
tte,period_ns,0.909
tte,power_mw,141.436
tte,setup_slack_ns,-0.117721
tte,synth_cells,142068
tte,timed_endpoints,96801
tte,wire_length_um,1.36957e+06
