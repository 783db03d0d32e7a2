name,figure,value
tte,bench_completion_cycles,5
tte,bench_posted_write_cycles,5
tte,cell_area_um2,22390.9
tte,core_area_um2,46727.7
tte,die_area_um2,47685
tte,excepted_endpoints,1784
tte,exceptions,16
tte,hold_slack_ns,0.001009
tte,max_delays_ns,0.9
tte,multicycles,-1
tte,period_ns,0.909
tte,power_mw,140.336
tte,setup_slack_ns,-0.050316
tte,synth_cells,143784
tte,timed_endpoints,96945
tte,wire_length_um,1.37435e+06
