# Threshold swaps on the rerouted tte, against its own extraction
# The ECO route can reroute the whole block, which moves the timing away from the parasitics that
# the ECO repaired against. This stage mends what is left with threshold swaps alone. The flavors
# share one layout and pin set, so the wires stay valid and no routing follows.
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_3_eco
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte_func.sdc
set_propagated_clock [all_clocks]
# The resizer needs the wire RC even for swaps, and the SPEF then overrides the estimate.
set_parasitics
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_eco.spef
}
# lane window excluded, as in the ECO (flow/eco.tcl)
set_false_path -to [get_ports "tx_lane*_data* tx_lane*_valid"]
set block [ord::get_db_block]

# layout snapshot
# A cell's shape leaves out its threshold flavour (flow/eco.tcl).
proc layout_snapshot {} {
    set shapes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
        set pins [lsort [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            string cat [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
        }]]
        dict set shapes [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] $footprint $pins]
    }
    return $shapes
}

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    return [expr {100.0 * $slvt / $cells}]
}

proc report_stage {label} {
    puts "== $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    puts "electrical violations $label: slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
    puts [format "SLVT share %s %.2f%%" $label [slvt_share]]
}

set before [layout_snapshot]
report_stage "before the swaps"

# setup
# repair_timing stopped with a segmentation fault in the global router's callback on a rerouted
# block (grt::GlobalRouter::addDirtyNet, pass 12b), so the swaps are made here. Each round takes
# the worst path of every endpoint under the margin, and every cell that drives a pin of its data
# part takes the next faster flavor (R to L, L to SL). A cell whose output has less hold slack
# than the guard keeps its flavor, and so do registers, clock gates and frozen cells (the transmit
# lane stacks).
set swap_rounds 8
set swap_hold_guard 10
proc faster_cell {inst} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base flavor]} { return "" }
    set target [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get {R L L SL} $flavor]]
    if {$target eq ""} { return "" }
    return [get_full_name [lindex $target 0]]
}

proc hold_slack {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

for {set round 1} {$round <= $swap_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $swap_setup_margin]
    if {[llength $ends] == 0} break
    set cells [dict create]
    foreach end $ends {
        # Points before the startpoint (the launch clock's tree, where the path carries it) are
        # left alone.
        set start [get_full_name [get_property $end startpoint]]
        set data 0
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {!$data} {
                set data [expr {[get_full_name $pin] eq $start}]
                if {!$data} continue
            }
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    set swaps {}
    set guarded 0
    foreach name [dict keys $cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        if {[regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL)} [[$inst getMaster] getName]]} continue
        set target [faster_cell $inst]
        if {$target eq ""} continue
        if {[hold_slack $name] < $swap_hold_guard} { incr guarded; continue }
        lappend swaps $name $target
    }
    set worst_before [sta::worst_slack_cmd max]
    set tns_before [sta::total_negative_slack_cmd max]
    set undo {}
    foreach {name target} $swaps {
        lappend undo $name [get_full_name [get_lib_cells -of_objects [get_cells $name]]]
        replace_cell $name $target
    }
    set worst [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    puts [format "setup round %d: %d endpoints under the margin, %d cells swapped, %d kept for hold, worst %.1f to %.1f ps, TNS %.1f to %.1f ps" \
        $round [llength $ends] [expr {[llength $swaps] / 2}] $guarded [sta::time_sta_ui $worst_before] \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $tns_before] [sta::time_sta_ui $tns]]
    # A round that leaves the worst slack or the total worse is undone, and the swaps end.
    if {$worst < $worst_before || $tns < $tns_before} {
        foreach {name master} $undo {
            replace_cell $name $master
        }
        puts "setup round $round undone"
        break
    }
    if {[llength $swaps] == 0} break
}
report_stage "after setup swaps"

# slew
# The driver of each net with a slew miss takes the SLVT flavor, the strongest of the three.
# Frozen cells (the transmit lane stacks) keep theirs.
proc slew_violators {report} {
    report_check_types -max_slew -violators > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            dict set pins $pin 1
        }
    }
    if {[dict size $pins] == 0 && [sta::max_slew_violation_count] > 0} {
        flow_error "no violating pin read from report_check_types, which counts [sta::max_slew_violation_count]"
    }
    return [dict keys $pins]
}

for {set round 1} {$round <= 3 && [sta::max_slew_violation_count] > 0} {incr round} {
    set swapped 0
    set unknown 0
    foreach name [slew_violators $build_dir/reports/5_4_swap_slew_$round.txt] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { incr unknown; continue }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
            set target [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
            if {$target eq ""} continue
            replace_cell [$inst getName] [get_full_name [lindex $target 0]]
            incr swapped
        }
    }
    puts "slew round $round: $swapped drivers swapped to SLVT, $unknown violating names not found as pins"
    if {$swapped == 0} break
}
report_stage "after slew swaps"

# layout unchanged
set after [layout_snapshot]
set changed 0
dict for {name shape} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $shape} { incr changed }
}
if {$changed > 0 || [dict size $after] != [dict size $before]} {
    flow_error "$changed cells changed place, footprint or nets, and [dict size $after] cells against [dict size $before]"
}
set share [slvt_share]
if {$share > $eco_slvt_share_limit} {
    flow_error [format "the SLVT share reached %.2f%%, over the %s%% that the ECO may use" $share $eco_slvt_share_limit]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/5_4_swap_setup.txt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} > $build_dir/reports/5_4_swap_worst.txt
save_stage 5_4_swap
