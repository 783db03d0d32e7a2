# Hold repair of tte against its propagated clock trees, one mode a session (TTE_MODE)
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(TTE_MODE)
load_stage [dict get {func 4_2_lanes shift 4_3_hold_func} $mode]
set_parasitics

# Port budgets count from the mean clock arrival, which exists only once the tree is built.
# Hold is repaired in each mode with its own case analysis. The flow's SDC leaves scan_en free,
# which also times capture paths between the domains' trees under scan_clk, in no mode of the
# block, and thousands of those stopped hold repair (RSZ-3009).
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte_$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With both corners loaded the forwarded clocks' latency mixes them, so this session cannot judge
# the lane window. lanes.tcl set it with SS alone, and repair here leaves those ports out.
if {$mode eq "func"} {
    set_false_path -to [get_ports "tx_lane*_data* tx_lane*_valid"]
}

# The lane gates are frozen with the window (flow/lanes.tcl), but their enable is a data pin
# with a gating check, and hold repair stops (RSZ-3009) when the only load it can buffer is
# frozen. The freeze is lifted for the repair and set again after it.
set lane_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_tx_lane*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend lane_gates $inst
    }
}
if {[llength $lane_gates] != 4} {
    flow_error "found [llength $lane_gates] lane clock gates, expected 4"
}

set max_wire_length 100
# Slew and load keep a margin, since the estimate is fitted to the extraction on average only.
set slew_margin 15
set cap_margin 15

# receive clocks in shift mode
# In shift mode scan_clk reaches each receive lane's registers through its test mux and the lane's
# small tree, about 150 ps before it reaches the core registers through the core tree. The
# receive FIFO words are read by the core's deskew registers, so those paths need that much data
# delay for hold in shift mode alone. In full pass 3 hold repair here buffered them against
# placement estimates, and on the extracted layout, whose core tree came later, shift hold missed
# by 73.9 ps at FF on 200 of them. The scan_clk input of each receive mux gets a chain of delay
# buffers instead, until the worst hold slack from the lane's registers to the core is at least
# rx_shift_hold_target. The chain is on scan_clk's branch alone, so functional mode does not see it,
# and the hold repair below then mends the core-to-lane paths that the later lane clock shortens.
set rx_shift_hold_target 90.0
set rx_shift_delay_buffer BUFx2_ASAP7_75t_R
set rx_shift_buffer_delay 12.0
set rx_shift_max_buffers 24

proc receive_mux_scan_pin {lane} {
    set block [ord::get_db_block]
    # The database keeps the netlist's escaped brackets in the name.
    set mux [$block findInst "g_rx_clock\\\[$lane\\\].u_rx_clock_mux.u_mux"]
    if {$mux eq "NULL"} {
        flow_error "no receive clock mux of lane $lane"
    }
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 32} {incr depth} {
            if {[llength [$net getBTerms]]} {
                if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_clk] >= 0} {
                    return [list $mux $iterm]
                }
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    flow_error "lane $lane: no input of [$mux getName] traces back to scan_clk"
}

# Names in the flat netlist carry the generate loops' brackets, which patterns read as a class,
# so the patterns take a single-character wildcard in their place.
# The lane's FIFO words are its only registers on the lane clock that the deskew registers read;
# the lane's read side is on the core tree. In full pass 4's first try of this stage the pattern took
# every register of the lane, and the read side's paths (58.9 to 76.0 ps) hid the words' slack.
proc receive_to_core_hold {lane} {
    set from [get_pins "g_rx_lane?$lane?.u_rx_lane.u_fifo.words*/CLK"]
    if {![llength $from]} {
        flow_error "no register clock pins in receive lane $lane"
    }
    set paths [find_timing_paths -from $from -to [get_pins u_rx_deskew.*/D] -path_delay min \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        flow_error "no hold path from receive lane $lane to the deskew registers in shift mode"
    }
    return [get_property [lindex $paths 0] slack]
}

proc balance_receive_shift_clocks {} {
    global rx_shift_hold_target rx_shift_delay_buffer rx_shift_buffer_delay rx_shift_max_buffers
    set added {0 0 1 0 2 0 3 0}
    set per_buffer {}
    foreach lane {0 1 2 3} {
        set before [receive_to_core_hold $lane]
        dict set per_buffer $lane $rx_shift_buffer_delay
        puts [format "lane %d shift: hold slack from the receive lane to the core %.1f ps" $lane $before]
        dict set start $lane $before
    }
    # From the second round on, each lane's delay per buffer is the one measured so far.
    set frozen {}
    foreach round {1 2 3} {
        foreach lane {0 1 2 3} {
            set slack [receive_to_core_hold $lane]
            if {$round >= 2 && [dict get $added $lane] > 0} {
                set gained [expr {($slack - [dict get $start $lane]) / [dict get $added $lane]}]
                if {$gained > 1.0} {
                    dict set per_buffer $lane $gained
                }
            }
            set count [expr {int(ceil(($rx_shift_hold_target - $slack) / [dict get $per_buffer $lane]))}]
            set count [expr {max(0, min($count, $rx_shift_max_buffers - [dict get $added $lane]))}]
            lassign [receive_mux_scan_pin $lane] mux pin
            lassign [$mux getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                set name [dict get $added $lane]
                insert_buffer -load_pins [get_pins "g_rx_clock?$lane?.u_rx_clock_mux.u_mux/[[$pin getMTerm] getName]"] \
                    -buffer_cell $rx_shift_delay_buffer -buffer_name rx_shift_delay${lane}_$name \
                    -net_name rx_shift_clock${lane}_$name \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                # insert_buffer may add a suffix to the name, so the buffer is found as the pin's driver.
                set driver [[$pin getNet] getFirstOutput]
                if {$driver eq "NULL" || ![string match "rx_shift_delay*" [[$driver getInst] getName]]} {
                    flow_error "lane $lane: no delay buffer in front of [$mux getName]"
                }
                lappend frozen [$driver getInst]
                dict incr added $lane
            }
        }
        detailed_placement
        estimate_parasitics -placement
    }
    # global_connect skips frozen cells, so the buffers get their supplies before they are frozen.
    # It leaves the estimated parasitics stale (EST-0104 in the hold repair), so they are estimated again.
    global_connect
    foreach inst $frozen {
        $inst setDoNotTouch 1
    }
    estimate_parasitics -placement
    foreach lane {0 1 2 3} {
        puts [format "lane %d shift: %d delay buffers on scan_clk's branch, hold slack from the receive lane to the core %.1f ps" \
            $lane [dict get $added $lane] [receive_to_core_hold $lane]]
    }
}

# repair
# Setup first, in functional mode, against the built trees: their skew (50 to 130 ps) is what
# the ideal clocks of placement did not see. Routing repairs only the worst paths again.
if {$mode eq "func"} {
    # Slew, load and long wires. In full pass 3 the worst setup paths on the extracted layout were
    # nets of 50 fF and more, 200 to 300 um long, that placement's estimate had left unbuffered:
    # one BUFx12f stage with its wire took 247 ps at SS, and 2,376 pins broke the slew limit.
    # Routing repairs no slew with the resistance-aware layer assignment (flow/route.tcl), so
    # every net is bounded here to max_wire_length, where a wire on M2 or M3 costs about 50 ps
    # at SS.
    puts "electrical violations before repair: slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
    timed repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
    puts "electrical violations after repair: slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
    timed repair_timing -setup -setup_margin $setup_margin -repair_tns $place_repair_tns \
        -max_utilization $place_max_utilization
    report_worst_slack -max -digits 1
}
if {$mode eq "shift"} {
    balance_receive_shift_clocks
}
timed repair_timing -hold -hold_margin $hold_margin
timed detailed_placement
check_placement -verbose
foreach inst $lane_gates {
    $inst setDoNotTouch 1
}

# checks
global_connect
check_supplies
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage [dict get {func 4_3_hold_func shift 4_cts} $mode]
