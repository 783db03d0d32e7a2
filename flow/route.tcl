# Global routing of tte, with hold repair on its parasitics
source [file join [file dirname [info script]] setup.tcl]
load_stage 4_cts
set ::clock_tree_built 1
# Repair here works in functional mode. The flow's SDC would also time capture paths under
# scan_clk, in no mode of the block, and shift hold was repaired after the tree.
read_constraints $project_dir/constraints/tte_func.sdc
set_parasitics
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set routing_congestion_iterations 50
# Overflow is reported and the run goes on, so that a congested layout still shows its other misses.
# The stock limit of 50 extra iterations is kept: full pass 2, with five, ended at 210 overflowed
# edges of one track each after 2 min 25 s; full pass 3 needed 15 and reached none after 9 min.
# Layers are assigned by wire resistance. With the stock assignment, full pass 3 laid long nets of the
# worst paths on M2 and M3, where one buffer stage took 220 to 250 ps at SS, and setup read -414.2 ps
# at global route and -613.9 ps on the extracted layout. On the same tree, the resistance-aware
# assignment read -104.8 ps at global route before any repair (runs/full-3.rst, probe-ra).
timed global_route -congestion_report_file $build_dir/reports/5_congestion.rpt -verbose -allow_congestion \
    -congestion_iterations $routing_congestion_iterations -resistance_aware
estimate_parasitics -global_routing
# With both corners loaded the forwarded clocks' latency mixes them, so this session cannot judge
# the lane window. lanes.tcl set it with SS alone, and repair here leaves those ports out.
set_false_path -to [get_ports "tx_lane*_data* tx_lane*_valid"]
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

# The incremental router takes -allow_congestion at both ends; without it, hold repair stopped
# with GRT-0232 and the end of the incremental route with GRT-0116 (full pass 2).
global_route -start_incremental -allow_congestion
# Slew and load are not repaired again here. In full pass 3, with the stock layer assignment,
# repair_design at global route took slew misses from 3,311 to 66 in 10 minutes. With the
# resistance-aware assignment the same repair took 59 minutes on that tree and took setup from
# -104.8 to -290.0 ps (probe-ra), so slew and load are repaired after the tree instead, with a
# bound on wire length (flow/cts_repair.tcl), and only counted here.
# The fanout count is left out: sta::max_fanout_violation_count crashed in full pass 3 (CheckFanouts).
proc electrical_counts {} {
    return "slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
}
report_worst_slack -max -digits 1
report_tns -digits 1
puts "electrical violations at global route: [electrical_counts]"
# Setup was repaired after the tree (flow/cts_repair.tcl). In full pass 2, with global-route
# parasitics, a repair of the worst path alone had not finished one round of 400 iterations after
# 25 minutes, so setup is left to the extracted layout and the ECO stage.
# Hold repair can stop on a buffer it fails to insert (RSZ-3009). The routed block then goes on
# with the holds it has, which sign-off reports.
if {[catch {timed repair_timing -hold -hold_margin $hold_margin} message]} {
    puts "hold repair stopped: $message"
}
timed detailed_placement
check_placement -verbose
foreach inst $lane_gates {
    $inst setDoNotTouch 1
}
global_connect
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/5_1_global_route_setup.txt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} > $build_dir/reports/5_1_global_route_worst.txt
save_stage 5_1_global_route
