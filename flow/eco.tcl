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
set hold_before {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20000 -endpoint_path_count 1] {
    dict set hold_before [get_full_name [get_property $path endpoint]] 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts [format "SLVT share before %.2f%%" [slvt_share]]

# The swaps are made here cell by cell with odb's swapMaster, which the timing engine follows.
# The resizer's own setup repair (repair_timing -sequence vt_swap) crashed on the routed database
# of full pass 3 (segmentation fault in grt::GlobalRouter::addDirtyNet, from its swapMaster
# callback), while swapMaster called from Tcl in a session like this one did not.
#
# Each round takes the worst eco_path_count paths that miss eco_setup_margin, and puts every cell
# of their data path that has an SLVT twin on it, worst path first, until the SLVT share would
# pass the limit. Clock cells, frozen cells (the lane window) and macros are left alone. The rounds
# end when no path misses, nothing was swapped, or eco_rounds have run.
set eco_path_count 4000
set eco_rounds 6
set db [ord::get_db]
set block [ord::get_db_block]
set standard_count [llength [standard_cells]]
set slvt_count [expr {int(round([slvt_share] * $standard_count / 100.0))}]
set slvt_allowed [expr {int(floor($eco_slvt_share_limit * $standard_count / 100.0))}]

proc slvt_twin {master} {
    global db
    if {![regsub {_(L|R)$} [$master getName] {_SL} name]} {
        return NULL
    }
    return [$db findMaster $name]
}

proc swappable {inst} {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

set swapped {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count $eco_path_count \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "ECO round $round: no path misses $eco_setup_margin ps"
        break
    }
    set count 0
    set full 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || ![swappable $inst]} continue
            set twin [slvt_twin [$inst getMaster]]
            if {$twin eq "NULL"} continue
            if {$slvt_count >= $slvt_allowed} {
                set full 1
                break
            }
            dict set swapped [$inst getName] [[$inst getMaster] getName]
            $inst swapMaster $twin
            incr slvt_count
            incr count
        }
        if {$full} break
    }
    puts [format "ECO round %d: %d paths miss, worst %.1f ps, %d cells swapped, SLVT %d of %d allowed" \
        $round [llength $paths] [get_property [lindex $paths 0] slack] $count $slvt_count $slvt_allowed]
    if {$count == 0} break
}

# Swaps that break hold are undone: every cell of a hold path that misses now, and did not miss
# before the ECO, goes back to its master.
set hold_paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]
set undone 0
foreach path $hold_paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $hold_before $endpoint]} continue
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {[dict exists $swapped $name]} {
            set inst [$block findInst $name]
            $inst swapMaster [$db findMaster [dict get $swapped $name]]
            dict unset swapped $name
            incr undone
        }
    }
}
puts "ECO: [dict size $swapped] cells swapped to SLVT, $undone swaps undone for hold"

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
