# Detailed routing of tte, from the global route's database and its guides
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_1_global_route

timed detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $build_dir/reports/5_route_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $build_dir/reports/5_route_drc.rpt]]]
}
puts "router violations $violations"
save_stage 5_route
