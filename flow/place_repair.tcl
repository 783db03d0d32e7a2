# Setup repair of the placed tte against ideal clocks
source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_legalized
read_constraints $project_dir/constraints/tte.sdc
set_parasitics
set reports $build_dir/reports

# lane window set aside
# A full period of latency on the lane clocks keeps the lane window out of this repair, because
# with ideal clocks it cannot be judged before the tree exists. Path exceptions are not unset
# instead, since unset_path_exceptions would also drop the window's multicycle.
set lane_clocks [get_clocks tx_lclk*]
set_clock_latency $core_period_ps $lane_clocks

# reports before repair
report_path_units $reports/3_place_units_before.txt 400
report_worst_slack -max -digits 1
report_tns -digits 1

# repair
timed repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns \
    -max_utilization $place_max_utilization

# legalization
timed detailed_placement
timed optimize_mirroring
timed check_placement -verbose

# checks
global_connect
timed check_supplies
estimate_parasitics -placement
unset_clock_latency $lane_clocks
timed check_constraints $reports/3_place_check_setup.txt

# reports
report_path_units $reports/3_place_units.txt 400
report_place_timing $reports/3_place_timing.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
save_stage 3_place
