name,figure,value
tte,bench_completion_cycles,5
tte,bench_posted_write_cycles,5
tte,cell_area_um2,22645.1
tte,core_area_um2,46727.7
tte,die_area_um2,47685
tte,excepted_endpoints,1784
tte,exceptions,16
tte,hold_slack_ns,-0.008966
tte,max_delays_ns,0.9
tte,multicycles,-1
tte,period_ns,0.909
tte,power_mw,141.487
tte,setup_slack_ns,-0.078772
tte,synth_cells,144266
tte,timed_endpoints,97169
tte,wire_length_um,1.44509e+06
