# Global-route timing of a saved database with the kit's layer RC and with a fitted one
# PROBE_DB: a database with global routes (5_1_global_route); PROBE_RC: a fit written by
# scripts/layer_rc_fit.py (runs/full-10_layer_rc.txt). THREADS as for the flow.
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(PROBE_DB)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte_func.sdc
set_propagated_clock [all_clocks]
# lane window excluded, as in flow/route.tcl
set_false_path -to [get_ports "tx_lane*_data* tx_lane*_valid"]

# fitted values
set fit {}
set via {}
set channel [open $::env(PROBE_RC)]
foreach line [split [read $channel] \n] {
    if {[regexp {^(M[2-7]) +[0-9]+ +([0-9.]+) +([0-9.]+)$} $line -> layer c r]} {
        dict set fit $layer [list $c $r]
    } elseif {[regexp {^via resistance ([0-9.]+) ohm} $line -> ohm]} {
        set via $ohm
    }
}
close $channel
if {[dict size $fit] != 6 || $via eq ""} {
    flow_error "$::env(PROBE_RC) gives [dict size $fit] of the 6 layers M2 to M7 and via '$via'"
}

# global routes
# A database read from disk has the guides but not the router's own routes, so the block is
# routed again with the flow's settings before each estimate.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
timed global_route -allow_congestion -congestion_iterations 50 -resistance_aware

proc report_probe {label} {
    puts "== $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    puts "slew violations [sta::max_slew_violation_count] cap violations [sta::max_capacitance_violation_count]"
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay max -digits 1 -fields {slew cap fanout}
}

# kit values
source $flow_dir/rc.tcl
estimate_parasitics -global_routing
report_probe "kit layer RC"

# fitted values, in the kit's units (fF/um, kohm/um, kohm a cut)
dict for {layer values} $fit {
    lassign $values c r
    set_layer_rc -layer $layer -capacitance $c -resistance $r
}
foreach cut {V1 V2 V3 V4 V5 V6} {
    set_layer_rc -via $cut -resistance [expr {$via * 1e-3}]
}
estimate_parasitics -global_routing
report_probe "fitted layer RC"

# optional repair on the fitted estimate (PROBE_REPAIR=1), as global routing could run it
if {[info exists ::env(PROBE_REPAIR)] && $::env(PROBE_REPAIR)} {
    global_route -start_incremental -allow_congestion
    timed repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    report_probe "fitted layer RC, after slew and load repair"
    timed repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin -repair_tns 100 \
        -max_utilization $place_max_utilization -max_iterations $eco_max_iterations
    report_probe "fitted layer RC, after threshold swaps"
    timed detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    report_probe "fitted layer RC, after the incremental route"
    puts [format "SLVT cells %d" [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] *_SL]]]
}
