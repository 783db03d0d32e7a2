# Repair of tte against its propagated clock trees
source [file join [file dirname [info script]] setup.tcl]
load_stage 4_2_lanes
set_parasitics
set_wire_rc -clock -layer M5

# Port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With both corners loaded the forwarded clocks' latency mixes them, so this session cannot judge
# the lane window. lanes.tcl set it with SS alone, and repair here leaves those ports out.
set_false_path -to [get_ports "tx_lane*_data* tx_lane*_valid"]
# repair
timed repair_timing -setup -setup_margin $setup_margin
timed repair_timing -hold -hold_margin $hold_margin
timed detailed_placement
check_placement -verbose

# checks
global_connect
check_supplies
estimate_parasitics -placement
check_constraints $build_dir/reports/4_cts_check_setup.txt
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 4_cts
