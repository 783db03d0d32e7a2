# Detailed routing of tte
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_1_global_route

# iteration limit
# The search stops after iteration 40, and the ECO route (flow/eco_route.tcl) reroutes the nets
# at any marker left. Past iteration 40 the stubborn-tile iterations took 12 to 15 minutes each
# and cleared nothing (run record Full pass 9).
set end_iterations 40

# detailed route
timed detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -droute_end_iter $end_iterations -verbose 1
set violations 0
if {[file exists $build_dir/reports/5_route_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $build_dir/reports/5_route_drc.rpt]]]
}
puts "router violations $violations"
save_stage 5_route
