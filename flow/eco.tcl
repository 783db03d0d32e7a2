# ECO round on the final tte database: timing repair against sign-off parasitics
source [file join [file dirname [info script]] setup.tcl]
load_stage 6_final
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte.sdc
set_parasitics
set_propagated_clock [all_clocks]

# Sign-off's own extraction, where it exists, replaces the estimate.
foreach corner {slow fast} {
    set spef $project_dir/build/signoff/tte/parasitics/$corner.spef
    if {[file exists $spef]} {
        read_spef -corner $corner $spef
    }
}

# Only new and resized cells may move.
remove_fillers
set before {}
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
timed repair_timing -setup -setup_margin $setup_margin
timed repair_timing -hold -hold_margin $hold_margin
timed detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

# Nets on new, moved or resized cells lose their wires and are routed again.
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "rerouting [dict size $touched] nets"
global_route -end_incremental
timed detailed_route -output_drc $build_dir/reports/7_eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_supplies
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_stage 7_eco
