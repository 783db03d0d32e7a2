# ECO on the routed tte: threshold-voltage swaps against extracted parasitics
#
# ASAP7's LVT, RVT and SLVT cells share their footprint and pins, and differ only in the
# threshold layers, so a swap needs neither placement nor routing. Setup misses that the routed
# layout shows are repaired this way, within the SLVT share that the specification allows.
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_route
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte_func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}
# The repair needs the layers' resistance to judge wire lengths (RSZ-0089 without it), though the
# swaps leave the extracted wires as they are.
source $platform_dir/setRC.tcl
# As in routing, the lane window was set with SS alone (flow/lanes.tcl) and is left as it is.
set_false_path -to [get_ports "tx_lane*_data* tx_lane*_valid"]

proc standard_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc slvt_share {} {
    set cells [standard_cells]
    set slvt 0
    foreach inst $cells {
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / [llength $cells]}]
}

proc footprint {} {
    set shape {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        dict set shape [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]]
    }
    return $shape
}

set before [footprint]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts [format "SLVT share before %.2f%%" [slvt_share]]

# Pin swaps, up-sizing and the last-gasp moves would change connections or footprints, which the
# check below refuses.
timed repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_pin_swap \
    -skip_last_gasp -match_cell_footprint -max_iterations $eco_max_iterations -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set share [slvt_share]
puts [format "SLVT share after %.2f%%" $share]

# The swap must leave every cell where it was, with its size and pins.
set after [footprint]
if {[dict size $after] != [dict size $before]} {
    flow_error "the ECO changed the instance count from [dict size $before] to [dict size $after]"
}
dict for {name shape} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $shape} {
        flow_error "the ECO moved or resized $name"
    }
}
if {$share > $eco_slvt_share_limit} {
    flow_error [format "the SLVT share reached %.2f%%, over the %s%% that the ECO may use" $share $eco_slvt_share_limit]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/5_3_eco_setup.txt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} > $build_dir/reports/5_3_eco_worst.txt
save_stage 5_3_eco
