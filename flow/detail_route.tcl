# Detailed routing of tte, from the global route's database and its guides
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_1_global_route

# Iteration limit. On full pass 9 (runs/full-9.rst) the count fell to 2 violations at iteration 21
# and stayed there through iteration 53, while iterations 40 to 53 took over an hour between them
# (stubborn-tile iterations of 12 to 15 minutes each). The search stops after iteration 40, which
# still includes six stubborn-tile iterations; markers left then are routed again by the ECO route
# (flow/eco_route.tcl), which rips up every net that the router's report names at a marker or that
# has a pin within a micron of one.
set end_iterations 40

timed detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -droute_end_iter $end_iterations -verbose 1
set violations 0
if {[file exists $build_dir/reports/5_route_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $build_dir/reports/5_route_drc.rpt]]]
}
puts "router violations $violations"
save_stage 5_route
