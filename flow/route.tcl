# Global routing and hold repair of tte
source [file join [file dirname [info script]] setup.tcl]
load_stage 4_cts
set ::clock_tree_built 1
# Repair here uses the functional SDC. The flow's SDC would also time capture paths under scan_clk
# that occur in neither mode, and shift hold was already repaired after the tree.
read_constraints $project_dir/constraints/tte_func.sdc
set_parasitics
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
# The stock 50 extra iterations are kept, because five left 210 overflowed edges (run record
# Full pass 2).
set routing_congestion_iterations 50
# Overflow is reported and the run goes on, so that a congested layout still shows its other
# misses.
# Layers are assigned by wire resistance, because the stock assignment put long nets of the worst
# paths on M2 and M3, at 220 to 250 ps a buffer stage at SS (run record Full pass 3).
timed global_route -congestion_report_file $build_dir/reports/5_congestion.rpt -verbose -allow_congestion \
    -congestion_iterations $routing_congestion_iterations -resistance_aware
estimate_parasitics -global_routing

# lane window excluded
# The lane outputs are false paths in this session. With both corners loaded the forwarded clocks'
# latency mixes SS and FF, and the window was already set at SS alone (flow/lanes.tcl).
set_false_path -to [get_ports "tx_lane*_data* tx_lane*_valid"]

# lane clock gates released
# The lane clock gates are released for the repair and frozen again after it. Their enable is a
# data pin with a gating check, and hold repair stops (RSZ-3009) when the only load it can buffer
# is frozen.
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

# start of incremental route
# Both ends of the incremental route take -allow_congestion. Without it, hold repair stopped with
# GRT-0232 and the end of the incremental route with GRT-0116.
global_route -start_incremental -allow_congestion

# electrical counts
# Slew and load are only counted here, and are repaired after the tree with a bound on wire length
# (flow/cts_repair.tcl). With resistance-aware layers, repair_design here took 59 minutes and cost
# 185 ps of setup (run record Full pass 3).
# The fanout count is left out, because sta::max_fanout_violation_count crashed (CheckFanouts).
proc electrical_counts {} {
    return "slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
}
report_worst_slack -max -digits 1
report_tns -digits 1
puts "electrical violations at global route: [electrical_counts]"

# hold repair
# Setup is left to the ECO stage on the extracted layout, because on global-route parasitics one
# round on the worst path alone ran over 25 minutes. A hold repair that stops on a failed insertion
# (RSZ-3009) is logged, and the block goes on with the holds it has.
if {[catch {timed repair_timing -hold -hold_margin $hold_margin} message]} {
    puts "hold repair stopped: $message"
}
timed detailed_placement
check_placement -verbose
foreach inst $lane_gates {
    $inst setDoNotTouch 1
}

# end of incremental route
global_connect
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/5_1_global_route_setup.txt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} > $build_dir/reports/5_1_global_route_worst.txt
save_stage 5_1_global_route
