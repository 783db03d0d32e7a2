name,figure,value
tte,bench_completion_cycles,5
tte,bench_posted_write_cycles,5
tte,cell_area_um2,21857.6
tte,core_area_um2,45779.6
tte,die_area_um2,47685
tte,excepted_endpoints,1720
tte,exceptions,16
tte,hold_slack_ns,-0.007059
tte,max_delays_ns,0.9
tte,multicycles,-1
tte,period_ns,0.909
tte,power_mw,140.397
tte,setup_slack_ns,-0.122207
tte,synth_cells,138380
tte,timed_endpoints,95383
tte,wire_length_um,1.40743e+06
