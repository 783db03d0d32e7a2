# global-route probe of a saved database
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(PROBE_DB)
set_dont_use $dont_use

# region boxes, for the tag region
foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
        puts [format "region %s %.2f %.2f %.2f %.2f" [$region getName] \
            {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]]
    }
}

# optional core_clk setup from the placement estimate
if {[info exists ::env(PROBE_TIMING)]} {
    read_constraints $project_dir/constraints/tte_func.sdc
    set_parasitics
    report_worst_slack -max -digits 1
    report_checks -path_delay max -group_path_count 1 -path_group core_clk -format end
    report_tns -digits 1
}

# extra global route iterations
set iterations [expr {[info exists ::env(PROBE_ITERATIONS)] ? $::env(PROBE_ITERATIONS) : 5}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
timed global_route -congestion_report_file $build_dir/reports/grt_probe_congestion.rpt -verbose \
    -allow_congestion -congestion_iterations $iterations -resistance_aware
