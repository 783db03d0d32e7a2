# Timing ECO of the routed tte, one mode per session (TTE_MODE)
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(TTE_MODE)
load_stage [dict get {shift 5_route func 5_3_eco_shift} $mode]
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte_$mode.sdc
set_propagated_clock [all_clocks]

# parasitics
# Nets that the repair changes are estimated from placement, and every other net keeps its
# extracted parasitics. Global routes rebuilt from a routed database miss some pins and stopped
# the resizer (RSZ-0074, GRT-0703), so the repair runs before any incremental routing.
set_parasitics
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}

# lane window excluded
# The lane outputs are false paths here, as in routing. The window was set at SS alone
# (flow/lanes.tcl), and with both corners loaded the forwarded clocks' latency mixes them.
if {$mode eq "func"} {
    set_false_path -to [get_ports "tx_lane*_data* tx_lane*_valid"]
}

set block [ord::get_db_block]

# SLVT share
proc standard_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] eq "CORE"} {
            lappend cells $inst
        }
    }
    return $cells
}

proc slvt_share {} {
    set cells [standard_cells]
    set slvt [llength [lsearch -all -glob [lmap inst $cells {[$inst getMaster] getName}] *_SL]]
    return [expr {100.0 * $slvt / [llength $cells]}]
}

# layout snapshots
# A cell's shape leaves out its threshold flavour, because the flavours share one layout and pin
# set and a swap between them leaves the wires valid.
proc cell_shape {inst} {
    set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
    return [list {*}[$inst getLocation] [$inst getOrient] $footprint]
}

proc cell_shapes {} {
    set shapes {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set shapes [$inst getName] [cell_shape $inst]
    }
    return $shapes
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
    }
    return $pins
}

# stage report
proc electrical_counts {} {
    return "slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
}

proc report_stage {label} {
    puts "== $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    puts "electrical violations $label: [electrical_counts]"
    puts [format "SLVT share %s %.2f%%" $label [slvt_share]]
}

# state before the ECO
set before [cell_shapes]
set pins_before [net_pins]
report_stage "before the ECO"

# repair
# The lane clock gates are released for the repair and frozen again after it, because hold repair
# can stop (RSZ-3009) when their enable is the only load it may buffer (flow/route.tcl).
set lane_gates {}
foreach inst [$block getInsts] {
    if {[string match "u_tx_lane*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend lane_gates $inst
    }
}
if {$mode eq "func"} {
    timed repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    report_stage "after slew and load repair"

    # threshold swaps first, no new routing
    timed repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin -repair_tns 100 \
        -max_utilization $place_max_utilization -max_iterations $eco_max_iterations
    report_stage "after threshold swaps"
    timed repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
        -max_utilization $place_max_utilization -max_iterations $eco_max_iterations
    report_stage "after setup repair"
}

# hold repair
timed repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $place_max_utilization
report_stage "after hold repair"
foreach inst $lane_gates {
    $inst setDoNotTouch 1
}

# legalization
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
dict for {name shape} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [cell_shape $inst] eq $shape} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
timed detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# touched nets
set touched {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_shape $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}

# SLVT limit and reports
global_connect
set share [slvt_share]
if {$share > $eco_slvt_share_limit} {
    flow_error [format "the SLVT share reached %.2f%%, over the %s%% that the ECO may use" $share $eco_slvt_share_limit]
}
if {$mode eq "func"} {
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/5_3_eco_setup.txt
    report_checks -path_delay max -digits 1 -fields {slew cap fanout} > $build_dir/reports/5_3_eco_worst.txt
}

# touched nets for flow/eco_route.tcl
set channel [open $build_dir/5_3_eco_${mode}_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel
puts "ECO: [dict size $touched] nets to route again"
save_stage 5_3_eco_$mode
