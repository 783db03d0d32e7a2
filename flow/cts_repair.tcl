# Repair of tte after the clock tree, one mode per session (TTE_MODE)
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(TTE_MODE)
load_stage [dict get {func 4_2_lanes shift 4_3_hold_func} $mode]
set_parasitics

# mode constraints
# With the tree built, the SDC counts port budgets from the mean clock arrival.
set ::clock_tree_built 1
# Each mode is repaired with its own SDC. The flow's SDC leaves scan_en free and times capture
# paths under scan_clk that occur in neither mode, and thousands of those stopped hold repair
# (RSZ-3009).
read_constraints $project_dir/constraints/tte_$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# lane window excluded
# The lane outputs are false paths in this session. With both corners loaded the forwarded clocks'
# latency mixes SS and FF, and the window was already set at SS alone (flow/lanes.tcl).
if {$mode eq "func"} {
    set_false_path -to [get_ports "tx_lane*_data* tx_lane*_valid"]
}

# lane clock gates released
# The lane clock gates are released for the repair and frozen again after it. Their enable is a
# data pin with a gating check, and hold repair stops (RSZ-3009) when the only load it can buffer
# is frozen.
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

# electrical repair limits
# Nets are bounded to 100 um (about 50 ps of M2 or M3 wire at SS), because routing repairs no
# slew under the resistance-aware layer assignment (flow/route.tcl).
set max_wire_length 100
# The wire estimate matches the extraction only on average, so slew and load keep a margin.
set slew_margin 15
set cap_margin 15

# receive clocks in shift mode
# In shift mode scan_clk reaches the receive FIFO words about 150 ps before the core deskew
# registers that read them, and data buffers sized on placement estimates missed that hold on the
# extracted layout (run record Full pass 3). We delay only scan_clk's branch instead, with buffers
# at each receive test mux, until the worst lane-to-core hold slack reaches rx_shift_hold_target.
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

# hold slack from FIFO words to deskew
# Only the FIFO words are on the lane clock, and the lane's read side would hide their slack.
# Each ? stands for a generate-loop bracket, which a pattern reads as a character class.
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

# scan_clk delay chains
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
    # measured delay per buffer from round 2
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
                # insert_buffer can add a suffix to the name, so the buffer is found as the pin's
                # driver.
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
    # The buffers are frozen so that later repair keeps their delay. global_connect runs first,
    # because it skips frozen cells, and the parasitics are estimated again after it (EST-0104).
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

# functional setup repair
if {$mode eq "func"} {
    # slew, load and long wires
    puts "electrical violations before repair: slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
    timed repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
    puts "electrical violations after repair: slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
    timed repair_timing -setup -setup_margin $setup_margin -repair_tns $place_repair_tns \
        -max_utilization $place_max_utilization
    report_worst_slack -max -digits 1
}

# scan_clk delays in shift mode
if {$mode eq "shift"} {
    balance_receive_shift_clocks
}

# hold repair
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
