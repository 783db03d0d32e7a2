run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-1,b368076+wip,3_place without setup repair,-473.9,-651977.3,-9.9,,,25696
place-2,b368076+wip,3_place,-51.8,-8521.1,-9.9,,,25724
place-3,26e9be6+wip,3_place,-74.5,-12728.6,-9.6,,,25810
ci-1,69459e7,3_2_legalized,,,,,,
place-4,0587016,3_place,-94.0,-3506.7,-9.6,,,26715
place-5,6dc18bb,3_place,-20.7,-454.0,-9.5,,,26748
full-1,5682562,4_cts after hold repair (global route stopped),-215.4,-149123.6,14.8,3918,,
place-6,6dc18bb+floorplan,3_place (global route probe),-18.8,-40.8,-9.7,5430,,26706
place-7,6f7001c+floorplan,3_place (global route probe),-8.2,-90.8,-7.9,112,,26593
full-2,4a1aa56,4_cts then global route (stage failed GRT-0116),10.0,,14.7,210,,
full-3a,dd270ac+route,5_1 global route after hold repair (stopped in detailed routing),-409.9,-152814.8,-38.2,0,,
full-3b,dd270ac+route,global route (crashed in the fanout count before slew repair),-414.2,,,0,,
full-3c,d8fcba1,5_1 global route after slew and hold repair (routed on),-419.7,-119412.6,-6.8,0,,
probe-eco,d8fcba1,4_cts threshold-voltage ECO with placement parasitics (-49.9 before),-21.6,-201.6,-32.0,,,
probe-ra,4f8381c,4_cts global route -resistance_aware before repair,-104.8,-7280.4,,0,,
full-3,4f8381c,6_final make signoff (SS setup; worst hold of both modes and all corners),-613.9,-216500,-73.9,0,284,
probe-ra2,4f8381c+route,4_cts of full pass 3: resistance-aware global route then repair_design (59 min; -104.8 before the repair),-290.0,,,0,,
full-4a,f558219+wip,4_cts first try: two rounds of receive delay buffers (stopped on 86 unconnected supply pins),,,,,,
full-4b,f558219+wip,4_cts second try: three rounds (stopped with EST-0104 in hold repair),,,,,,
full-4-func,d07c071,4_3_hold_func after slew and wire-length repair and hold repair,5.5,0.0,14.3,,,
full-4-cts,d07c071,4_cts shift mode after receive delay buffers and hold repair,819.1,0.0,13.8,,,
probe-eco4,d07c071+eco,4_cts ECO code with placement parasitics and a 150 ps margin (113.5 before; 846 swaps),127.4,,-20.4,,,
full-4-grt,d133512,5_1 global route (resistance-aware) after hold repair (-124.7 before),-194.8,-6467.8,10.3,0,,
full-4-eco,3f352f2,5_3_eco with extracted parasitics (-323.4 and TNS -79932.8 before; 4667 swaps),-137.8,-10698.7,0.6,,,
full-4,3f352f2,6_final make signoff (SS setup; worst hold of both modes and all corners is an output hold),-137.8,-10700,-19.0,0,0,
probe-rc-free,3ecd0e9+wip,3_place of full pass 4's legalized placement with the fitted wire estimate (core_clk group; -545.8 and TNS -1960656.6 before repair with lane latency),-70.0,-56013.0,-6.3,,,26629
probe-rc-region,3ecd0e9+wip,3_place with the tag region in global placement and the fitted wire estimate (core_clk group),-40.6,-39503.7,-8.1,,,
full-5-place,c1e6b0d,3_place with the fitted estimate and the tag region (core_clk group),-42.5,-40132.0,-8.1,,,27080
full-5-cts,c1e6b0d,4_3_hold_func after the tree (core_clk group; -147.6 on receive inputs from the muxes placed at scan_clk's pin),-6.5,-1746.8,14.4,,,
full-5-grt,c1e6b0d,5_1 global route stopped at its 20th extra iteration against overflow (full-4 needed 14),,,,,,
probe-eco-func,c1e6b0d,ECO repair on full pass 4's routed layout with extracted parasitics (-323.4 before; slew misses 4073 to 122),-55.9,-1055.1,10.0,,,
probe-grt-free,e8a41e6,global route of full pass 4's legalized placement (no region) with five extra iterations: 141 overflow on 119 edges,,,,141,,
probe-grt-region1,e8a41e6,global route of full pass 5's legalized placement (tag region at 55% from mid lane band) with five extra iterations: 4576 overflow on 3016 edges,,,,4576,,
probe-grt-region2,e8a41e6,global route of a legalized placement with the tag region at 45% above the lane band: 558 overflow on 446 edges (TNS at legalization -1116511.5),,,,558,,
probe-eco-route,34359a1,ECO route of the 6162 touched nets on full pass 4's layout: stopped twice in detailed routing on untouched flops' scan-enable pins without access (DRT-1231),,,,,,
ci-2,24c4c30,.ci/run with an empty HOME: passed in 25 min 40 s,,,,,,
full-6-place,24c4c30,3_place with the tag region at 45% above the lane band and muxes at their own pins (core_clk group; receive crossing +111.7),-31.5,-36426.0,-8.5,,,26946
probe-eco-route-3,34359a1,third ECO route attempt with two blocked pins' nets added: stopped again on DRT-1231 at 90% of the first router iteration,,,,,,
full-6-lanes,24c4c30,4_2_lanes window slack at SS with placement estimates (late +1.6 to +2.0 and early +1.1 to +1.7 ps on the four lanes),1.1,,,,,
full-6-cts,24c4c30,4_3_hold_func slew and load repair after the tree with the fitted estimate (slew 141 to 0 and load 17 to 0); run stopped in setup repair at the end of the session,,,,,,
ci-3,697b083,.ci/run with an empty HOME: passed in 22 min 25 s,,,,,,
full-6-cts-2,24c4c30,4_3_hold_func of full pass 6 run again from synthesis at 8 threads: setup repair after the tree -122.6 to -29.2 (7 endpoints; worst u_reasm.end_done); slew 141 to 0 and load 17 to 0; 1458 repair and 5451 hold buffers; figures read off the stage log before the machine and its build folder were lost in global routing,-29.2,-29.5,14.7,,,
full-7-place,d435926,3_place of full pass 7 from synthesis at 8 threads (same flow as full pass 6; core_clk group; figures equal full-6-place),-31.5,-36425.2,-8.5,,,26946
probe-grt-leg7,d435926,five-iteration global route of full pass 7's legalized placement (scripts/grt_probe.tcl): 633 overflow on 494 edges; 61% inside the tag region's west half and the rest beside its west edge; wire 1826563 um,,,,633,,
probe-region-suggested,d435926,legalization with the tag region typed SUGGESTED: placement identical to full pass 7's (633 overflow); the placer reads no region type,,,,633,,
probe-group-grown,d435926,legalization with the tag group grown by the cells on its nets of up to 16 pins (1902 cells; 92.0 um square): 1496 overflow on 924 edges along the region's west edge,,,,1496,,
probe-gpl-second,d435926,legalization with a second global placement without the region from the first one's result (3 threads): 12 overflow; wire 1627815 um; tag logic kept within x 20-160 and y 60-130 um at about 50%,,,,12,,
probe-eco-route-4,34359a1+nets,fourth ECO route attempt with all 449 scan-enable nets added: stopped on DRT-1231 in the second router iteration (u_reasm.end_select[92]/SI),,,,,,
probe-eco-route-full,73e2ef8,ECO route with every signal wire destroyed and the guides kept on full pass 4's layout (6162 nets globally rerouted; 150898 wires destroyed): 66058 violations after the first router iteration; lost with its machine in the second,,,,,,
ci-4,1e52b37,.ci/run with an empty HOME: passed in 38 min 6 s with two flow runs at 8 threads beside it on 15 cores,,,,,,
full-8-place,1e52b37,3_place of full pass 8 from synthesis at 8 threads with the second global placement (core_clk group; worst u_tags.release_group[0] to u_tags.release_timed_out; repair 37.8 min),-43.4,-36805.2,-9.2,,,26992
full-7-grt,d435926,5_1 global route of full pass 7 stopped by hand at its 43rd extra iteration after 3 h 30 min against overflow (the router prints no overflow per iteration),,,,,,
ci-5,dc3c762,.ci/run with an empty HOME: passed in 35 min 43 s beside full pass 9 at 8 threads on 15 cores,,,,,,
full-9-place,8605a8c,3_place of full pass 9 from synthesis in an empty build folder at 8 threads (flow equal to 1e52b37's up to the ECO; figures equal full-8-place),-43.4,-36805.2,-9.2,,,26992
full-9-lanes,8605a8c,4_2_lanes window slack at SS with placement estimates (late +1.6 to +2.0 and early +1.2 to +1.7 ps on the four lanes),1.2,,,,,
full-9-cts,8605a8c,4_3_hold_func of full pass 9: slew 66 to 0 and load 0 (977 buffers); setup repair 11.4 min to -19.5 ps (145 buffers); hold repair of 5321 endpoints with 6152 buffers; core_clk -20.2 ps setup and +14.8 ps hold,-20.2,-269.9,14.8,,,
full-9-tree-estimate,8605a8c,make clock-figures and lane-report on 4_cts with placement estimates: core_clk insertion 357.0 ps (skew 53.5); rx_lclk0 204.5 and rx_lclk1 173.6 ps against 150 (rx_lclk2 149.0; rx_lclk3 126.8); tx_lclk spread 10.6 ps; the receive FIFOs lie 38 to 110 um east of their clock pins on lanes 0 to 2,,,,,,
full-9-grt,8605a8c,5_1 global route of full pass 9: no overflow after 12 extra iterations in 21 min 54 s; wire 1693525 um; setup -57.0 ps (worst u_tags.g_tag[146].u_entry.state[2] to u_tags.expired_seen[0]); 435 slew misses; 852 hold endpoints repaired with 834 buffers,-57.0,-331.5,10.8,0,,
probe-rx-regions,dc3c762+rx,legalization with a region for each receive lane's write side (capture and FIFO words; 1024 cells) at its clock pin kept through the second placement: stopped twice on GPL-0305 (target density -0.06 in each lane region) at 45% and at 30%,,,,,,
probe-rx-move,3f547e1+rx,legalization with each receive lane's write side (1024 cells) moved after the second global placement into a 29.9 x 12.0 um box at its clock pin: FIFO words legalized with their median within 1.2 um of the pin in x (110 um away on lane 0 before); legalized setup -536.2 ps and TNS -1232.1 ns against -515.4 and -1207.9 ns,-536.2,-1232100.4,-9.2,,,27081
probe-rx-move-grt,3f547e1+rx,five-iteration global route of probe-rx-move's legalized placement: 317 overflow on 256 edges (12 in full pass 9's); 175 of them in x 100-130 and y 0-30 um about lane 1's box and 51 in x 40-60 and y 0-40 um about lane 0's where the FIFO words' 264 outputs a lane now run east to their read mux; wire 1803576 um against 1627815,,,,317,,
ci-6,3d54afe,.ci/run with an empty HOME: passed in 41 min 13 s beside full pass 9's detailed route at 8 threads on 15 cores,,,,,,
full-9-route,8605a8c,5_route detailed routing of full pass 9 at 8 threads still running when the session's records were landed: violations after iterations 0 to 14 were 62513 23197 23089 3771 1579 779 561 429 348 289 170 111 73 55 54 (3 h 28 min from its start),,,,,54,
probe-vt-sequence,dc3c762,repair_timing -setup -sequence vt_swap on full pass 9's legalized placement at 2 threads (stopped by hand after its first report line): the option is accepted and runs the move VTSwapSpeed alone (RSZ-0100),,,,,,
probe-rx-mux-move,e908755+rx,legalization from full pass 9's second global placement with each receive lane's write side (1024 cells) and its FIFO read mux (519 cells) moved into a 41.2 x 12.0 um box at its clock pin (45% of the box's area) at 4 threads,-518.4,-1258817.0,-9.2,,,26963
probe-rx-mux-move-grt,e908755+rx,five-iteration global route of that placement: 4967 overflow on 2520 edges (12 without the move and 317 with the write side alone); wire 1936512 um; the overflow lies in and above the four boxes,,,,4967,,
probe-grt-layers,4cde3c7+adj,global route of full pass 9's tree database with layer adjustments of 0.5 on M2 and 0.4 on M3 and 0.25 on M4 and 0.15 on M5 to M7 (0.25 on all in the flow) at 4 threads and 15 extra iterations: 48 overflow left (the flow's route reached none after 12); wire 1819667 um against 1693525; 2133 slew misses before hold repair; so the flow keeps 0.25,,,,48,,
probe-tree-base,4cde3c7,make clock-figures with placement estimates on full pass 9's 4_1_tree (the baseline of the tree probes): core_clk insertion 361.7 ps and skew 57.3 ps; rx_lclk0 to 3 at 206.0 172.5 149.0 126.6 ps,,,,,,
probe-tree-clusters,4cde3c7+cts,the tree stage from full pass 9's 3_place with -sink_clustering_size 30 (the builder chose 10; 730 clusters against 2415 and two H-tree levels fewer): core_clk insertion 368.0 ps and skew 66.0 ps; rx_lclk0 212.7 ps; worse than the baseline so not taken,,,,,,
ci-7,4cde3c7,.ci/run with an empty HOME: passed in 43 min 48 s beside full pass 9's second detailed route at 8 threads and the tree and global-route probes on 15 cores,,,,,,
probe-tree-mux-first,4cde3c7+cts,the tree stage from full pass 9's 3_place with each clock's input buffer moved behind its test mux once the trees are built; make clock-figures with placement estimates: core_clk insertion 333.0 ps (361.7 in the baseline) and skew 57.3 ps; rx_lclk0 to 3 at 171.4 140.3 127.5 118.2 ps (206.0 172.5 149.0 126.6); rx_lclk0 skew 26.3 ps as in the baseline. Moved ahead of the tree the builder found no clock net (CTS-0105: a buffer drives the root),,,,,,
ci-8,16e53fc,.ci/run with an empty HOME: passed in 41 min 34 s beside full pass 9's detailed route and full pass 10's tree stages on 15 cores,,,,,,
full-10-cts,e6ddda3,4_3_hold_func of full pass 10 (from full pass 9's 3_place at 8 threads): slew 66 to none (977 buffers); setup repair to -16.9 ps in 14.7 min; 5980 hold buffers; core_clk -17.8 ps and TNS -216.7 ps after hold repair; shift mode hold +14.9 ps with 1485 buffers,-17.8,-216.7,14.8,,,
full-10-tree-estimate,e6ddda3,make clock-figures and lane-report on full pass 10's 4_cts with placement estimates: core_clk insertion 328.4 ps and skew 53.5 ps; rx_lclk0 to 3 at 169.8 141.4 127.9 118.3 ps; tx_lclk spread 10.6 ps; TX lanes at SS worst hold +1.1 and setup +1.2 ps,,,,,,
full-9-route-2,03795df,detailed route of full pass 9 again from its saved global route at 8 threads: the same counts as the first run through iteration 14 (78540 24504 24132 3884 1616 803 572 429 348 289 170 111 73 55 54 at the end of each iteration); 4 after iteration 20 and 2 from iteration 35 on; still running at landing,,,,,2,
full-10-grt,e6ddda3,5_1_global_route of full pass 10: no overflow after 11 extra iterations in 21 min 33 s; wire 1686912 um; 866 hold buffers; core_clk -45.7 ps and TNS -230.4 ps with 11 endpoints below zero (worst u_tags.g_tag[146].u_entry.state[2] to u_tags.expired_seen[0]); 443 slew misses; its detailed route was ended by hand 28 min in (a first stop at its start ended only the wrapper and left the router running beside full pass 9's route),-45.7,-230.4,14.9,0,,
probe-useful-skew,e6ddda3,setup slack out of and hold slack into the 27 endpoints within 5 ps of a setup miss on full pass 10's 4_cts with placement estimates (2 threads): every miss is u_order.u_completion.index[0][*] (worst -17.8 ps); paths launched from those registers have 582 to 643 ps of setup slack and their own inputs 88 to 97 ps of hold slack; so a later clock on them (useful skew) has room; not yet in the flow,,,,,,
probe-clock-path,4cde3c7,report_checks with the clock path expanded to u_reasm.read_bank_last[1] (the latest core_clk register) on full pass 9's 4_cts with placement estimates at 2 threads: port 5.4 ps then input buffer 14.3 then the AO22 test mux 40.7 (12.9 fF at 74 ps slew on the wire to the root) then a repeater 36.4 then the root and tree levels of about 20 to 34 ps each and the leaf 49.4; this found the mux driving the long wire,,,,,,
full-10-utilization,e6ddda3,make cell-mix on full pass 10's 5_1_global_route and make picture of it (runs/full-10_grt.png): 157952 cells at 62.58% of the core and 14.76% SLVT,,,,,,
probe-eco-markers,c458c78,the ECO route's marker step run alone on full pass 10's 5_1_global_route with a one-marker report naming a net and a pin and a cell (1 thread): 63 nets added; the marker reader stopped with an error on each of five faulty reports (cut short; unknown source kind; extra line; inverted box; NaN),,,,,,
ci-9,e740542,.ci/run with an empty HOME: passed in 39 min 9 s (the RTL checks then the flow one after the other) beside full pass 10's detailed route and the release candidate's synthesis at 8 threads each,,,,,,
ci-10,012a5a1,.ci/run with an empty HOME: passed in 29 min 18 s with the RTL checks and the flow to the legalized placement side by side (make -j3) beside two flow runs at 8 threads,,,,,,
full-10-route,a9181f5,5_route detailed route of full pass 10 from its saved global route at 8 threads alone (iteration limit 40): 77543 violations after iteration 0 then 24005 23422 3886 1179 594 289 194 124 87 17 16 16 1 1 1 and 0 after iteration 16; 2 h 36 min; wire 1397267 um; 2038268 vias,,,,,0,
full-10-eco-shift,e740542,5_3_eco_shift of full pass 10 with the routed layout's SPEF (144 lane nets unannotated): hold -16.1 to +10.0 ps; 188 nets to route again,,,10.0,,,
full-10-eco-func,e740542,5_3_eco_func of full pass 10 at SS with the routed layout's SPEF (144 lane nets unannotated): -194.9 ps and TNS -12186.2 ps before; slew repair (491 buffers) -128.9; 590 threshold swaps -9.5; setup repair +5.1; 96 hold buffers; slew 1121 to 0; SLVT 15.09%; 1257 nets to route again,5.1,0.0,10.0,,,
full-10-eco-route-1,e740542,5_3_eco first ECO route of full pass 10: stopped on ODB-0370 when reconnecting a pin of the frozen u_tx_lane0.u_valid_buffer (44391 neighbouring nets),,,,,,
full-11a,08beaf1,release candidate make signoff from an empty build folder at 8 threads: stopped by hand in 4_2_lanes after 1 h 5 min since the comment-only style pass followed,,,,,,
full-11b,7715329,release candidate make signoff from an empty build folder at 8 threads: stopped by hand in 4_3_hold_func after 1 h 38 min for the lane stage's net names (1bd8e92); synthesis to 4_1_tree kept and the run started again from 4_2_lanes,,,,,,
full-10-eco-route-2,58d41a1,5_3_eco second ECO route of full pass 10 (attempt 1 with 44340 neighbouring nets and 45784 nets in all): 55716 violations after iteration 0 and 7947 after iteration 1; stopped in iteration 2 on DRT-1231 at u_order.u_posted.fields[0][1]/SI; the whole-block attempt that followed was still running at landing,,,,,,
full-11-grt,1bd8e92,release candidate full pass 11 from an empty build folder at 8 threads (synthesis to 4_1_tree on 7715329): 1_synth.v identical to full passes 9 and 10; after the tree -17.8 ps and TNS -216.7 ps; global route in 19 min 40 s at -45.7 ps and TNS -230.4 ps and hold +14.9 ps as in full pass 10; stopped at the start of detailed routing,-45.7,-230.4,14.9,0,,
probe-layer-rc,dc543f9,scripts/layer_rc_fit.py on full pass 10's routed DEF and SPEF (4355 nets; one in 20): capacitance per um 7 to 32% above the kit's layer values on M2 to M7 (mean error 9.9% per net) and resistance 12 to 32% below on M2 to M4 (1.4%); via 16.9 ohm; not yet in the flow,,,,,,
ci-11,dc543f9,.ci/run with an empty HOME: passed in 29 min 32 s beside full pass 10's whole-block ECO route at 8 threads and a 4-thread timing session,,,,,,
ci-12,62ce8d4,.ci/run with an empty HOME on 7 cores (taskset) beside the release candidate's placement at 8 threads: passed in 16 min 44 s,,,,,,
full-12-grt,3215c37,release candidate full pass 12 make signoff from an empty build folder at 8 threads (synthesis to 5_1_global_route on 6a95069; the later commits change no file of those stages): synthesis 138388 cells; after the tree -17.8 ps and TNS -216.7 ps with 5983 functional and 1485 shift hold buffers; global route without overflow (1693537 um) at -60.4 ps and TNS -289.5 ps and hold +13.8 ps after 863 hold buffers; 157396 cells; 1 h 35 min from the start of synthesis to the saved global route,-60.4,-289.5,13.8,0,,
probe-layer-rc-grt,3215c37,scripts/layer_rc_probe.tcl on full pass 12's 5_1_global_route at 3 threads (global routes rebuilt with the flow's settings): kit layer RC -56.3 ps and TNS -273.2 ps and 398 slew misses; the fit of runs/full-10_layer_rc.txt on the same routes -147.5 ps and TNS -3189.5 ps and 779 slew misses; worst endpoint u_tags.expired_seen[0] in both (runs/full-12_layer_rc_probe.txt),-147.5,-3189.5,2.8,,,
full-12-route,3215c37,5_route detailed route of full pass 12 at 12 threads (ROUTE_THREADS): 78428 violations after iteration 0 then 24677 24252 3673 1348 710 366 273 206 121 38 27 27 1 1 1 and 0 after iteration 16; 61 min 15 s; wire 1396664 um; 2048043 vias,,,,,0,
full-12-eco-shift,3215c37,5_3_eco_shift of full pass 12 on its extracted layout: hold -18.9 to +10.1 ps; 238 nets to route again,,,10.1,,,
full-12-eco-func,3215c37,5_3_eco_func of full pass 12 at SS on its extracted layout: -209.3 ps and TNS -17549.6 ps and 1245 slew misses before; slew and load repair (514 buffers on 433 nets and 42 resized) -136.0; 560 threshold swaps -22.2; setup repair (10 sized up and 12 swaps) +5.0; hold +10.0; slew and load 0; SLVT 15.06%; 1345 nets to route again,5.0,0.0,10.0,,,
full-12-eco-route-1,3215c37,5_3_eco attempt 1 of full pass 12 (1581 touched nets at 12 threads): stopped on DRT-1231 at u_ingress.piece_fields[25]/SE after about 5 min,,,,,,
full-12-eco-route-2,3215c37,5_3_eco attempt 2 of full pass 12 (1658 nets with the 77 around the blocked pin): stopped on DRT-1231 at u_tags.g_tag[12].u_entry.missing[1]/SE after about 4 min; attempt 3 routes the whole block,,,,,,
probe-layer-rc-repair,3215c37,scripts/layer_rc_probe.tcl with PROBE_REPAIR=1 on full pass 12's 5_1_global_route at 3 threads: on the fitted layer RC slew and load repair (14 min) took 779 slew misses to 0 and -147.5 to -111.8 ps; threshold swaps (2 min) took it to -5.0 ps; after detailed placement and the incremental route it read -495.9 ps and TNS -94493 ps with 478 slew misses: a reset buffer that slew repair added drives 132 fF (not yet read further),-495.9,-94493.1,,,,
full-12-eco-route-3,3215c37,5_3_eco attempt 3 of full pass 12 (wires of all 155970 routed signal nets destroyed and the block routed from the guides at 12 threads): 72528 violations after iteration 0 then 19660 18649 1821 339 114 87 26 14 14 5 3 3 and 0 after iteration 13; 43 min; wire 1356922 um; 2008529 vias,,,,,0,
full-12-finish,3215c37,6_finish of full pass 12: fill and GDS and extraction in 2 min; no net renamed,,,,,,
full-12-signoff,3215c37,make signoff SIGNOFF_FLAGS=--record of full pass 12 (signoff run at 8 threads in 48 min): SIGNOFF FAIL with 23 checks passed; routing and lvs and parasitics failed on 638 nets that the whole-block ECO route left unrouted; slack failed on setup at SS -56.7 ps (37 endpoints) and lane output hold at SS -0.2 ps (2 endpoints); electrical failed on 17 slew pins at SS and on pending rows that no longer fail; power 140.19 mW; IR 0.99%; own checks: check-floorplan scan-shift xcheck cell-mix and model-check passed and clock-figures and lane-report stopped on the 638 unannotated nets (runs/full-12_signoff.txt),-56.7,-429.5,-0.2,,,21868
ci-13,78979b7,.ci/run with an empty HOME on 3 cores (taskset) beside full pass 12's own checks and the ECO route of pass 12b at 12 threads: passed in 24 min 1 s,,,,,,
full-12b-eco-route,8bfc941,pass 12b: 5_3_eco from full pass 12's 5_3_eco_func with the whole-block attempt alone and a full global route at 12 threads: no overflow (13.4 min); 80625 violations after iteration 0 then 23297 21882 1949 352 84 27 27 and 0 after iteration 8; wire 1426759 um; no unrouted net,,,,0,0,
full-12b-swap,1f0dff7,pass 12b: 5_4_swap on its own extraction: before the swaps -561.9 ps and TNS -184845.4 ps and hold +2.4 ps and 1078 slew and 3 load misses; repair_timing -sequence vt_swap then stopped with a segmentation fault in grt::GlobalRouter::addDirtyNet from odb::dbInst::swapMaster (2178 endpoints),-561.9,-184845.4,2.4,,,
full-13-eco,bb709f1,full pass 13: make in full pass 12's build folder on bb709f1 reran 5_2_extract (extract.tcl had changed) then 5_3_eco_shift (238 nets) and 5_3_eco_func (1345 nets); 5_3_eco_func.odb bit-identical to pass 12's (md5 51a3d92e),,,,,,
lane-13-route,3215c37,make lane-report on full pass 12's 5_route.odb and 5_route.spef (before any ECO): tx lane 3 hold -0.5 ps at SS on data[21] to data[31] and valid (setup +5.0 to +5.6 ps on those pins); lanes 0 to 2 pass; at FF every lane passes (lane 3 hold +6.6 ps); the lane miss predates the ECO route,,,-0.5,,,
full-13a-eco-route,bb709f1,pass 13a: 5_3_eco from pass 12's 5_3_eco_func with the SDC read and the incremental route for 1581 touched nets before the whole-block detailed route (12 threads 46 min): 0 violations and 1356922 um as in pass 12 but 638 nets without wires (flow error); the incremental route gave the new nets no guides,,,,,0,
swap-13,1f0dff7,scratch sessions on pass 12b's 5_3_eco: repair_timing -sequence vt_swap stopped with the same segmentation fault without the SPEF and with every guide cleared; on pass 12's 5_route it made no move and no fault,,,,,,
swap-13-own,0d6422e,scratch 5_4_swap on pass 12b's 5_3_eco with the stage's own swap rounds: with registers and clock gates swapped too the worst slack fell from -561.9 to -781.8 ps; without them -561.9 to -543.2 to -536.1 ps (TNS -184845.4 to -93090.6 ps; round 3 undone at -536.3); slew misses 1078 to 1056 after the setup swaps and 910 after the slew swaps; SLVT 16.66%,-536.1,-93090.6,2.4,,,
full-13b-eco-route,23c8a38,pass 13b: 5_3_eco from pass 12's 5_3_eco_func keeping 1679276 guides of 156142 untouched nets and taking a global route's guides for the touched and new nets with the old wires in place (876 nets routed and 99726 um in 21.4 min with 1563 overflowed edges); detailed route 87663 30347 28732 7164 4096 2547 1877 1604 1339 1074 765 560 514 and 496 violations after iteration 13 (8.6 and 12.5 min for the last two) and 1443116 um; stopped after 2 h 15 min,,,,1563,496,
full-13c-eco-route,dedfa6d,pass 13c: as 13b but every wire destroyed before the global route (157723 nets and 1708483 um in 17.2 min with no overflow) and the untouched nets' guides restored; detailed route 86984 then 34148 violations after iteration 1 (12.9 min each); stopped as it followed 13b,,,,0,34148,
ci-14,0d6422e,.ci/run with an empty HOME on 3 cores (taskset) beside the ECO route of pass 13b at 12 threads: passed in 21 min 34 s,,,,,,
ci-15,1c379e7,.ci/run with an empty HOME on 3 cores (taskset) beside the global route of pass 13d: passed in 21 min 32 s,,,,,,
full-13d-eco-route,1c379e7,pass 13d: 5_3_eco from pass 12's 5_3_eco_func with every wire destroyed and a whole-block global route with the SDC (2930 clock nets; 157723 nets and 1708483 um in 15.5 min with no overflow) whose guides serve every net; detailed route 82898 26182 25471 4716 and 1930 violations after iteration 4; still routing when recorded,,,,0,1930,
ci-16,e3d2132,.ci/run with an empty HOME on 3 cores (taskset) on a new machine beside full pass 14's tree and global route at 8 threads: passed in 19 min 33 s,,,,,,
probe-lane-crpr,e3d2132,report_checks to tx_lane3_data[25] and [5] on full pass 14's 4_2_lanes with placement estimates at SS (1 session 2 threads): CRPR credit 38.4 ps for data[25] on the east branch against 43.2 ps for data[5] on the gate's branch; the east branch buffer reads 26.8 ps early and 31.6 ps late; hold slack 1.2 against 8.0 ps,,,,,,
full-14-grt,e3d2132,release run full pass 14 from an empty build folder in a fresh checkout at 8 threads pinned to 12 cores: synthesis 138388 cells; after the tree -17.8 ps and TNS -216.7 ps with 5980 functional and 1485 shift hold buffers; global route without overflow 1686912 um in 11.1 min; hold repair 866 buffers; 1 h 32 min from synthesis,-45.7,-230.4,14.9,0,,
full-14-route,e3d2132,5_route of full pass 14 at 12 threads: 77543 violations after iteration 0 then 24005 23422 3886 1179 594 289 194 124 87 17 16 16 1 1 1 and 0 after iteration 16; 56 min 21 s; wire 1397267 um; 2038268 vias; peak 25.8 GB,,,,,0,
full-14-eco-shift,e3d2132,5_3_eco_shift of full pass 14 on its extracted layout: hold -16.1 to +10.0 ps; 166 nets to route again,,,10.0,,,
full-14-eco-func,e3d2132,5_3_eco_func of full pass 14 at SS on its extracted layout: -194.9 ps and TNS -12186.2 ps and 1121 slew misses before; slew and load repair (491 buffers on 419 nets and 42 resized) -128.9; 590 threshold swaps -9.5; setup repair (10 cells) +5.1; hold +10.0 (96 buffers); 1257 nets to route again,5.1,0,10.0,,,
full-14-eco-route,e3d2132,5_3_eco of full pass 14: whole-block global route with the SDC (2930 clock nets; no overflow; 1709304 um in 12.3 min) then detailed route at 12 threads: 82868 25443 24990 3953 1557 803 563 413 289 188 98 33 24 20 20 20 then 2 from iteration 16 to 28 and 0 after iteration 29; 58 min 6 s; wire 1407425 um; 2065140 vias; no net without wires,,,,0,0,
full-14-swap,e3d2132,5_4_swap of full pass 14 on its own extraction at SS: -122.2 ps and TNS -6005.2 ps and 389 slew misses before; 8 setup rounds (912 cells) TNS -1860.0 ps with the worst path unchanged (all SLVT); 27 slew drivers to SLVT: 291 slew misses; hold -7.0 ps; SLVT 15.19%,-122.2,-1859.4,-7.0,,,
full-14-probe,e3d2132,signoff run --only slack and electrical on full pass 14's 6_final (4 jobs; 15 min) to write the pending rows before the full run: setup SS -122.2 ps (48 endpoints); hold FF -5.1 ps func and -7.1 ps shift; lane output hold SS -0.1 ps (1 endpoint); slew 291 pins at SS and 95 at TT and 73 at FF in both modes,-122.2,-1859.0,-7.1,,,
probe-reroute-nets,eb7aa6a,report_net and pin slew at SS on full pass 14's 5_route and 6_final with their SPEFs (2 threads): the reroute gave the worst slew net _077170_ 59.3 fF of wire against 38.2 (slew 668 against 279 ps) and the worst setup path's nets 31.9 and 21.0 and 24.2 fF against 18.7 and 15.5 and 18.3,,,,,,
full-14-finish,e3d2132,5_4_extract and 6_finish of full pass 14: extraction 2 min; fill and GDS and extraction 4 min; 4 h 42 min from the start of synthesis to the GDS,,,,,,
full-14-handoff,e3d2132,make handoff of full pass 14 in 14 min: tte.gds and tte.lef and tte.v and tte.spef and the SS and FF models with early variants and the mode files,,,,,,
full-14-signoff,eb7aa6a,release 1.0: signoff run signoff/tte.toml -j 8 --record of full pass 14 in 45 min 51 s: SIGNOFF OPEN (not signed off) with 26 checks passed; open slack (setup SS -122.2 ps on 48 endpoints and hold FF -5.1 func and -7.1 shift and lane output hold SS -0.1) and electrical (slew 291 pins SS and 95 TT and 73 FF in both modes); routing and lvs and parasitics pass; power 140.40 mW; IR 0.99%,-122.2,-1859.0,-7.1,0,0,21858
full-14-own,eb7aa6a,make own-checks of full pass 14 beside sign-off: check-floorplan and scan-shift and xcheck and cell-mix and model-check pass; clock-figures fails on rx_lclk0 161.7 ps (core_clk 340.7 ps and skew 64.1 ps pass); lane-report fails on lane 3 at SS (hold -0.1 ps) and passes every lane at FF,,,,,,
ci-17,9d6bad8,.ci/run with an empty HOME on 3 cores (taskset) on the release commit v1.0 after full pass 14: passed in 17 min 32 s,,,,,,
eco-probe-1-repeat,8bd3afa,flow of release 1.0 from an empty folder to 5_3_eco_func at 8 threads and 12 for detailed routing: repeats full pass 14 (detailed route 77543 then 24005 then 23422 violations after iterations 0 to 2; shift ECO on 166 nets; functional ECO to +5.1 ps on 1257 nets),5.1,0.0,10.0,,,
eco-probe-1-flow,23a92ee,scripts/eco_route_probe.tcl PROBE_GRT=flow on that 5_3_eco_func: fresh whole-block global route with -resistance_aware in 977 s and timing on its parasitics (142 slew pins),-149.7,-19502.9,,0,,
eco-probe-1-critical20,23a92ee,the same with -critical_nets_percentage 20 in 998 s (143 slew pins),-149.7,-19426.9,,0,,
eco-probe-1-plain,23a92ee,the same without -resistance_aware in 610 s (392 slew pins),-531.3,-182732.8,,0,,
eco-probe-1-guides,aca271f,PROBE_GRT=none on 5_1_global_route and 5_route: guides of full pass 14's five worst nets in the first route (four of five 30 to 100% shorter than in the fresh route),,,,,,
mends-1-model-r2,4eade23,message model of the first link-reset mend with RESETS 2 on the links-up start: stopped after 98.8 million states in 36 min without an error (not a proof),,,,,,
mends-1-lane-pointer,23a92ee,make lane-pointer: 400 trials pass; make test-lane-pointer: the lane gated between edges fails 343 of 400 as it should; on 6dc18bb 345 of 400 fail,,,,,,
mends-1-synth,bea8cf2,make synth of the mended RTL: 142076 cells and 23567 flops (SLVT 17.3%),,,,,,
mends-1-place,bea8cf2,3_place of the mended RTL at 4 threads (worst failing endpoints near -58 ps in u_tags),-355.8,-64186.4,-8.6,,,27466
mends-1-cm,a8f7fe8,signoff run --only lock design bench coverage mutants on the mended RTL: all pass; lines 99.845% and branches 99.626%; mutants 26 of 30 and 18 of 20; survivors 0 1 5 28 91 110; 12.26 s of simulation,,,,,,
mends-1-model,aca271f,make -C model check THREADS=3: no error in 3 min 23 s (link reset configuration 482261 states; order configuration 3017421; pipeline 1857934),,,,,,
ci-18,315f35d,.ci/run with an empty HOME on 3 cores (taskset) on the landing of the RTL mends: passed in 27 min 13 s (mutants 1375 s of it; lane pointer check and its faulty case included),,,,,,
mends-1-tree,315f35d,4_3_hold_func of the mended RTL at 8 threads after placement at 4: 5756 hold buffers; 287 of the 400 worst endpoints from u_order.window_full into u_order.u_posted and 79 from tlp_out_ready into the egress (scratch session at SS),-84.9,-104179.4,14.6,,,
mends-1-grt,315f35d,5_1_global_route of the mended RTL at 8 threads: no overflow; 1658859 um; 788 hold buffers; 160885 cells,-50.9,-484.5,14.0,0,,
eco-probe-2-run1,495768e,scripts/eco_held_route_probe.tcl (an earlier state without guide clearing or patches) on ECO route probe 1's 5_3_eco_func at 3 threads: touched nets only (1422); global route 40996 um; detailed route stopped on DRT-0218 at held nets' old guides,,,,0,,
eco-probe-2-run2,495768e,the same with held nets' guides cleared (no patches yet): pin access passed without DRT-1231; iteration 0 at 37790 violations at 80% of the die; stopped,,,,0,,
eco-probe-2-run3,495768e,FREE_LEVEL=0 GRT_OBSTRUCTIONS=0 ECO_END_ITER=1 at 7 threads: 291743 patches held; iteration 0 48610 and iteration 1 38170 violations (25939 markers: 24328 touched against held); stopped on DRT-0300,,,,0,,
eco-probe-2-run4,495768e,GRT_OBSTRUCTIONS=0 (FREE_HALO 1.0 FREE_LEVEL 4): 42994 nets freed; global route of 44416 nets 866899 um; stopped in pin access as too wide a reroute,,,,0,,
eco-probe-2-run5,495768e,FREE_LEVEL=2 FREE_HALO=0.5 with obstructions (1256164): 30045 nets freed; global route of 31467 nets 719427 um in 484 s; detailed route stopped at 20% of iteration 0 (19.3 GB) to keep memory for the release run,,,,0,,
ci-19,7dbf105,.ci/run with an empty HOME on 3 cores (taskset) beside the release run of the mended RTL: passed in 26 min 31 s (mutants 1260 s of it; lane pointer check and its faulty case included),,,,,,
full-15-grt,b06ef86,release run full pass 15 (the mended RTL) from an empty build folder in a fresh checkout at 8 threads pinned to 12 cores: synthesis 142076 cells and 23567 flops; after the tree -84.9 ps and TNS -104179.4 ps with 5756 functional and 1472 shift hold buffers; global route no overflow 1658859 um in 11.1 min; 788 hold buffers; 160885 cells; 1 h 50 min to the saved global route,-50.9,-484.5,14.0,0,,
full-15-route,b06ef86,5_route of full pass 15 at 12 threads: 73899 violations after iteration 0 then 19164 16912 1582 404 141 83 33 22 22 6 3 3 1 1 1 and 0 after iteration 16; 54 min 53 s; wire 1360866 um; 2039461 vias; peak 25.8 GB,,,,,0,
full-15-eco-shift,b06ef86,5_3_eco_shift of full pass 15 on its extracted layout: hold -28.5 to +10.1 ps; 813 slew misses left to the functional session; 221 nets to route again,,,10.1,,,
full-15-eco-func,b06ef86,5_3_eco_func of full pass 15 at SS on its extracted layout: -157.9 ps and TNS -17144.6 ps and 813 slew misses before; slew and load repair -152.1 (3 slew misses); threshold swaps -29.5; setup repair -17.3 and TNS -17.3 ps on one endpoint; hold +10.2; SLVT 20.63%; 1225 nets to route again,-17.3,-17.3,10.2,,,
full-15-eco-route,b06ef86,5_3_eco of full pass 15: whole-block global route with the SDC (2973 clock nets; no overflow; 1668257 um in 10.6 min) then detailed route at 12 threads: 74267 19059 16574 1396 405 141 70 3 3 1 1 1 1 1 then 0 after iteration 14 in 47 min 22 s; wire 1369571 um; 2038955 vias; peak 29.7 GB; 1 h 14 min,,,,0,0,
full-15-swap,b06ef86,5_4_swap of full pass 15 on its own extraction at SS: -117.7 ps and TNS -13105.8 ps and 299 slew misses before; setup round 1 (1297 cells) took TNS to -6931.5 ps but the worst to -118.5 ps and was undone; 20 slew drivers to SLVT: 245 slew misses and TNS -12454.4 ps; 4 h 45 min from the start of synthesis to the GDS,-117.7,-12454.4,-6.9,,,
full-15-probe,efcd6b8,signoff run --only slack and electrical on full pass 15's 6_final (4 jobs; 18 min) to write the pending rows before the full run: setup SS -117.7 ps (384 endpoints and 12.46 ns); hold FF shift -14.4 ps (8 endpoints); func hold and lane output hold pass; slew 245/36/5 pins at SS/TT/FF in both modes,-117.7,-12460.0,-14.4,,,
full-15-handoff,b06ef86,make handoff of full pass 15 (inside make signoff): tte.gds and tte.lef and tte.v and tte.spef and the SS and FF models with early variants and the mode files,,,,,,
full-15-signoff,efcd6b8,signoff run signoff/tte.toml -j 8 --record of full pass 15 in about 60 min: SIGNOFF FAIL (not signed off) with 25 checks passed; goals failed on die_area_um2 48556 (at most 47700: the mended RTL's cells at 53% starting utilization); open slack (setup SS -117.7 ps on 384 endpoints and hold FF shift -14.4 ps on 8) and electrical (slew 245/36/5 pins at SS/TT/FF); power 141.44 mW; IR 1.29% VSS and 1.09% VDD; 161192 nets clean,-117.7,-12460.0,-14.4,0,0,48556
full-15-own,efcd6b8,make own-checks of full pass 15 beside sign-off: check-floorplan (95 items) and scan-shift (16 chains 4036 shifts) and xcheck and cell-mix (52.87% start and SLVT 20.61%) and lane-report (every lane at SS 1.7 to 2.7 ps and FF 6.6 to 9.2 ps) and model-check (within 6 ps; credit up to 13.8 ps) pass; clock-figures fails on rx_lclk0 153.5 ps (core_clk 330.4 ps skew 55.3 ps),,,,,,
mends-2-old,0d1a4e5,signoff run --only design and bench with the tags of 44cdfe1 (before the mend) and the testbench of 0d1a4e5: bench fails in test=timeout only (tag 2 taken again 3418 cycles after a timed-out header with 2T 8192 and a late answer carried north as the next read's data); the other 11 runs pass,,,,,,
mends-2-bench,0d1a4e5,signoff run --only design and bench on the mended tags: 21 of 21 items and all 12 runs pass (47 late answers among 253 reads under 25 TIMEOUT writes in the random round),,,,,,
mends-2-answer-probe,44cdfe1,scratch far end answering N lane cycles after the start's header reaches its pins after a core reset (not kept): N up to 6 fails without lane skew and up to 9 with 3 cycles of skew; N 10 to 16 always came up over every periodic beat position and +-300 ppm and 64 phases; the engine answers after 10.5 to 11.5 lane cycles,,,,,,
mends-2-cm,0d1a4e5,signoff run --only lock and design and bench and coverage and mutants (3 jobs): all pass; lines 99.847% and branches 99.632%; mutants 26 of 30 and 17 of 20 control; new survivor 94 (counted-visit condition stuck at 1 in tag 54),,,,,,
mends-2-mutants,de0e7c7,signoff run --only mutants (3 jobs; 1214 s) after the two rounds that time out every tag before TIMEOUT is lowered: 26 of 30 and 18 of 20 control; 94 caught by test=timeout; survivors 0 1 5 28 91 110,,,,,,
full-16-synth,43a9aac,make synth of full pass 16 (mended tags): 143792 cells and 23603 flops and 18037 um2 of cells; SLVT 9.7% of cells,,,,,,
ci-20,118bfe4,.ci/run in a fresh clone with an empty HOME and build folder on 3 cores beside full pass 16's detailed route: pass in 40 min 38 s (mutants 1874 s; bench 12 runs 16.1 s of simulation; lines 99.847% and branches 99.632%; mutants 26 of 30 and 18 of 20 control; check-floorplan 95 items with 53.0% at the start; early sign-off passes),,,,,,
full-16-place,43a9aac,3_place of full pass 16 (the mended RTL in release 1.0's die; 53.03% at the start with a four-row core margin; a first floorplan with eight rows started at 54.13% and was stopped),-292.4,-54306.3,-9.1,,,27494
full-16-tree,43a9aac,4_cts of full pass 16: tree and functional hold repair (6288 buffers: -40.1 ps and TNS -1.06 ns at SS) then shift hold repair (1427 buffers),-40.1,-1062.6,14.8,,,
full-16-grt,43a9aac,5_1_global_route of full pass 16: 2978 clock nets; 1668464 um in 9.5 min; M2 at 56.8%; hold repair 924 buffers,-23.9,-68.4,13.0,0,,
full-16-route,43a9aac,5_route of full pass 16 at 12 threads (CI beside it): 72463 17196 14090 645 50 14 14 then 0 after iteration 7 in 1 h 12 min; 1370635 um; 2061265 vias; peak 26.1 GB,,,,0,0,
full-16-eco-shift,43a9aac,5_3_eco_shift of full pass 16 on its extraction at FF: hold -0.8 to +10.1 ps with 31 buffers; 62 nets to route again,,,10.1,,,
full-16-eco-func,43a9aac,5_3_eco_func of full pass 16 at SS: -147.5 ps and TNS -4.56 ns and 519 slew misses before; slew repair (388 buffers) then VT swaps (-23.0 ps) then setup repair (-15.7 ps); SLVT 14.56%; 867 nets to route again,-15.7,-41.4,10.0,,,
full-16-eco-route,43a9aac,5_3_eco of full pass 16: whole-block global route with the SDC (2978 clock nets; no overflow; 1675410 um in 13.1 min) then detailed route at 12 threads: 71902 17083 14732 593 17 6 6 then 0 after iteration 7 in 51 min; 1373284 um; peak 29.8 GB; 1 h 25 min,,,,0,0,
full-16-swap,43a9aac,5_4_swap of full pass 16 on its own extraction at SS: -65.3 ps and TNS -2255.7 ps and 140 slew misses before; setup rounds 1 to 8 (864 cells) to -39.7 ps and TNS -208.9 ps; 24 slew drivers to SLVT: 92 slew misses; 5 h 40 min from the start of synthesis to the GDS,-39.7,-208.9,2.8,,,
full-16-handoff,43a9aac,make handoff of full pass 16: tte.gds and tte.lef and tte.v and tte.spef and the SS and FF models with early variants and the mode files,,,,,,
full-16-probe,4ae22d6,signoff run --only slack and electrical on full pass 16's 6_final (12 jobs; 25 min) to write the pending rows: setup SS -39.7 ps (12 endpoints and 0.21 ns); shift hold -20.6 ps at FF (12 endpoints) and -6.3 ps at TT (3); func hold passes; slew 92/17/9 pins at SS/TT/FF in both modes,-39.7,-208.9,-20.6,,,
full-16-own,3dd8e7a,make own-checks of full pass 16 beside sign-off: check-floorplan (95 items) and scan-shift (16 chains 4042 shifts) and xcheck and cell-mix (53.03% start and SLVT 14.60%) and lane-report (every lane at SS 0.3 to 3.0 ps and FF 5.5 to 8.5 ps) and model-check (within 6 ps; credit up to 13.9 ps) pass; clock-figures fails on rx_lclk0 162.1 ps and rx_lclk1 skew 28.9 ps (core_clk 324.8 ps skew 53.3 ps),,,,,,
full-16-signoff,3dd8e7a,signoff run signoff/tte.toml -j 12 --record of full pass 16 in about 55 min: SIGNOFF OPEN (not signed off) with 26 checks passed; open slack (setup SS -39.7 ps on 12 endpoints and shift hold -20.6 ps at FF on 12 and -6.3 ps at TT on 3) and electrical (slew 92/17/9 pins at SS/TT/FF); goals pass (die 47685 um2); power 140.33 mW; IR 1.09% VSS and 1.09% VDD; 163475 nets clean,-39.7,-208.9,-20.6,0,0,47685
probe-tree-swaps-16,a809847,own sessions on full pass 16's 6_final with its SPEF: scan trunk buffers to RVT and lane trees to LVT or RVT (not kept): shift hold at FF from -20.6 to -7.6 ps with the trunk alone; lanes 2 and 3 reach 160.6 and 166.4 ps of insertion with slower trees,,,,,,
probe-eco-clock-route,a809847,scripts/eco_clock_route_probe.tcl on a copy of full pass 16's 5_4_swap: the tree edits of 5_3_eco_clock then detailed_route -no_pin_access of the three touched nets: stopped on an assertion in the router's pin access table and on DRT-0218 for untouched nets' guides,,,,,,
link-reset-answer-probe,a809847,bench probe outside the repository (far-end model answering N lane cycles after the start's header; far clocks on an absolute time grid): deskew limit 9.25 lane cycles (9.2 fails in 1 of 48 phases and 9.0 in 11); engine answer beat 9.78 lane cycles or more from up and 8.78 during its own link reset over 21636 answers,,,,,,
full-17-eco-clock,546bc0e,5_3_eco_clock of full pass 17 on full pass 16's 5_3_eco_func in shift mode: lane 1's words[5][2] to a leaf net; lane 0's repeater and top buffer removed; 1 2 3 2 delay buffers at the receive test muxes for an expected shift hold of 43.2 40.3 46.6 40.9 ps at FF (into the lanes 10.6 ps or more),,,,,,
full-17-eco-route,546bc0e,5_3_eco of full pass 17: whole-block global route (no overflow; 1674698 um in 9.2 min) then detailed route at 12 threads: 56250 15972 13981 689 36 3 2 then 0 after iteration 7; 1374350 um; 2061549 vias; peak 27.1 GB; 67 min,,,,0,0,
full-17-clock,546bc0e,scripts/clock_figures.tcl on full pass 17's 5_3_eco with its extraction at SS: rx_lclk0 insertion 134.5 ps; rx_lclk1 skew 4.2 ps; core_clk 322.5 ps and skew 52.0 ps; tx spread 14.1 ps,,,,,,
full-17-swap,546bc0e,5_4_swap of full pass 17 on its own extraction at SS: -60.6 ps and TNS -1886.4 ps and 176 slew misses before; setup round 1 (614 cells) to -50.3 ps and TNS -520.9 ps; round 2 undone (-50.4 ps); 29 slew drivers to SLVT: 113 slew misses,-50.3,-521.5,2.3,,,
full-17-probe,885b6bf,signoff run --only slack and electrical on full pass 17's 6_final (8 jobs; 25 min) to write the pending rows: setup SS -50.3 ps (33 endpoints and 0.52 ns); shift hold passes at FF and TT; slew 113 pins at SS and 11 at TT and none at FF,-50.3,-521.5,1.0,,,
full-17-handoff,885b6bf,make handoff of full pass 17: tte.gds and tte.lef and tte.v and tte.spef and the SS and FF models with early variants and the mode files,,,,,,
full-17-own,f1ffcfb,make own-checks of full pass 17 beside sign-off: all pass; check-floorplan (95 items) and scan-shift (16 chains 4042 shifts) and xcheck and clock-figures (rx insertion 122.2 to 134.5 ps and skew 4.0 to 10.0 ps) and cell-mix (53.03% start and SLVT 14.57%) and lane-report (SS 1.0 to 3.0 ps and FF 5.8 to 8.4 ps) and model-check (within 6 ps at SS and FF),,,,,,
full-17-signoff,f1ffcfb,signoff run signoff/tte.toml -j 10 --record of full pass 17 in 54 min: SIGNOFF OPEN (not signed off) with 26 checks passed; open slack (setup SS -50.3 ps on 33 endpoints) and electrical (slew 113 pins at SS and 11 at TT); hold passes everywhere (worst +1.0 ps); power 140.34 mW; IR 1.07% and 1.08%,-50.3,-521.5,1.0,0,0,22391
probe-rx-tree-16,a809847,own sessions on full pass 16's 6_final with its SPEF: rx_lclk1's early sink words[5][2] hangs on branch net clknet_2_1__leaf (104.6 ps against 132.6 to 133.5); rx_lclk0's path mux 26.5 then input buffer 46.3 then wire5053 73.9 then clkbuf_0 99.4 then branch 123.5 then leaf 160.7 ps; shift hold at FF from the lanes into their pointer synchronizers -12.0 -20.6 -15.2 ps on lanes 1 to 3 and +12.3 ps on lane 0,,,,,,
probe-rx-trunk-estimate-16,a809847,placement estimates in func mode at SS on full pass 16's 6_final (not kept): rx_lclk0 insertion 168.9 ps as built; 156.5 ps with only the top buffer removed; 148.1 ps with the repeater and the top buffer removed (the variant taken into 5_3_eco_clock),,,,,,
link-reset-answer-probe-2,2c209f2,the bench probe of link-reset-answer-probe on the mended link control (same far-end model patch outside the repository and far clocks on an absolute time grid): deskew limit unchanged at 9.25 lane cycles (9.2 fails in 1 of 48 phases and 9.0 in 11; at +300 and -300 ppm and with other lane skew patterns no N of 9.25 or more fails); engine answer beat 9.78 lane cycles or more over 21636 answers (crossing starts 9.781 and from up 9.780),,,,,,
ci-21,e7fd8fc,.ci/run in a fresh clone with an empty HOME and build folder on 3 cores beside full pass 18's clock tree stage: pass in 16 min 26 s (mutants 427 s; bench 12 runs 14.4 s of simulation with the answer-time check; lines 99.847% and branches 99.632%; mutants 26 of 30 and 18 of 20 control; check-floorplan 95 items with 53.1% at the start; early sign-off passes),,,,,,
full-18a,51a05e1,make finish THREADS=8 ROUTE_THREADS=12 from an empty build folder on the link control of 2c209f2 (settle cycle) with the ECO margins of 51a05e1: 144108 cells after synthesis; estimate after the clock tree stage -45.2 ps setup and +13.4 ps hold (full pass 16: -40.1 and +14.8); stopped in its global route when the link reset retry changed the RTL,-45.2,-1419.9,13.4,,,
ci-22,4060c50,.ci/run in a fresh clone with an empty HOME and build folder on 3 cores beside full pass 18's ECO: pass in 18 min 6 s (mutants 446 s; bench 12 runs 15.6 s of simulation with the answer-time and retry checks; lines 99.847% and branches 99.633%; mutants 26 of 30 and 18 of 20 control with the same six survivors; make pair 21 runs pass and make test-pair fails the link control without the retry at seed 13; check-floorplan 95 items with 53.1% at the start; early sign-off passes),,,,,,
full-18-route,51a05e1,make finish THREADS=8 ROUTE_THREADS=12 from an empty build folder on the RTL of 3dbd5fa up to 5_route: 144164 cells after synthesis; -28.8 ps after the tree stage; +1.2 ps and no overflow at global route; detailed route 0 violations in 39.7 min (peak 25.4 GB),1.2,0.0,10.8,0,0,
full-18-eco,51a05e1,5_3_eco_func of full pass 18 on the first route's extraction with setup margin 40 ps and slew margin 25%: -123.3 ps and 294 slew misses before; 626 buffers on 381 nets then 988 threshold swaps then 9 buffers and 144 resizes; -8.7 ps and TNS -37.4 ps after with hold +10.1 ps and SLVT 16.06%,-8.7,-37.4,10.1,,,
full-18-eco-clock,95047dd,5_3_eco_clock of full pass 18 (second run; the first stopped when lane 0's second delay buffer left 1.2 ps of shift hold into the lane): lane 0 trunk buffers removed; 1 2 3 2 delay buffers for an expected shift hold from the lanes of 34.7 32.7 42.3 41.0 ps at FF (lanes 0 and 1 under the 40 ps target),,,,,,
full-18-eco-route,95047dd,5_3_eco of full pass 18: whole-block global route (no overflow; 1655911 um in 8.8 min) then detailed route at 12 threads: 55274 15215 12997 421 48 then 0; 1354748 um; 2053455 vias; peak 29.7 GB; about 58 min,,,,0,0,
full-18-swap,95047dd,5_4_swap of full pass 18 on the rerouted block's extraction: -78.5 ps with 75 slew misses and hold -1.6 ps before; three setup rounds (180 cells) and one slew round; -41.8 ps with TNS -661.1 ps and 52 slew misses after (flow estimate; no sign-off run),-41.8,-661.1,-1.6,,,
