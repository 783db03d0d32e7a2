# Probe: threshold swaps to slower flavors on the data cells of hold misses in functional mode,
# on the extracted final layout, with both corners loaded. Reports only; writes no database.
source [file join [file dirname [info script]] .. flow setup.tcl]
load_stage 6_final
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte_func.sdc
set_propagated_clock [all_clocks]
set_parasitics
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}
set_false_path -to [get_ports "tx_lane*_data* tx_lane*_valid"]
set block [ord::get_db_block]

set hold_margin 2
set setup_guard 30

proc slower_cell {inst} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base flavor]} { return "" }
    set target [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get {SL L L R} $flavor]]
    if {$target eq ""} { return "" }
    return [get_full_name [lindex $target 0]]
}

proc setup_slack {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

puts "== before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin]
    if {[llength $ends] == 0} break
    set swaps {}
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set data 0
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {!$data} {
                set data [expr {[get_full_name $pin] eq $start}]
                if {!$data} continue
            }
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            if {[regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL)} [[$inst getMaster] getName]]} continue
            set target [slower_cell $inst]
            if {$target eq "" || [setup_slack $name] < $setup_guard} continue
            dict set swaps $name $target
        }
    }
    foreach {name target} $swaps { replace_cell $name $target }
    puts [format "hold round %d: %d endpoints under %.0f ps, %d cells to a slower flavor, hold %.1f ps, setup %.1f ps" \
        $round [llength $ends] $hold_margin [dict size $swaps] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {[dict size $swaps] == 0} break
}

puts "== after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end
