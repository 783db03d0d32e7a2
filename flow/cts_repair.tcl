# Hold repair of tte against its propagated clock trees, one mode a session (TTE_MODE)
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(TTE_MODE)
load_stage [dict get {func 4_2_lanes shift 4_3_hold_func} $mode]
set_parasitics
set_wire_rc -clock -layer M5

# Port budgets count from the mean clock arrival, which exists only once the tree is built.
# Hold is repaired in each mode with its own case analysis. The flow's SDC leaves scan_en free,
# which also times capture paths between the domains' trees under scan_clk, in no mode of the
# block, and thousands of those stopped hold repair (RSZ-3009).
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte_$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With both corners loaded the forwarded clocks' latency mixes them, so this session cannot judge
# the lane window. lanes.tcl set it with SS alone, and repair here leaves those ports out.
if {$mode eq "func"} {
    set_false_path -to [get_ports "tx_lane*_data* tx_lane*_valid"]
}

# The lane gates are frozen with the window (flow/lanes.tcl), but their enable is a data pin
# with a gating check, and hold repair stops (RSZ-3009) when the only load it can buffer is
# frozen. The freeze is lifted for the repair and set again after it.
set lane_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_tx_lane*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend lane_gates $inst
    }
}
if {[llength $lane_gates] != 4} {
    flow_error "found [llength $lane_gates] lane clock gates, expected 4"
}

# repair
# Setup first, in functional mode, against the built trees: their skew (50 to 130 ps) is what
# the ideal clocks of placement did not see. Routing repairs only the worst paths again.
if {$mode eq "func"} {
    timed repair_timing -setup -setup_margin $setup_margin -repair_tns $place_repair_tns \
        -max_utilization $place_max_utilization
    report_worst_slack -max -digits 1
}
timed repair_timing -hold -hold_margin $hold_margin
timed detailed_placement
check_placement -verbose
foreach inst $lane_gates {
    $inst setDoNotTouch 1
}

# checks
global_connect
check_supplies
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage [dict get {func 4_3_hold_func shift 4_cts} $mode]
