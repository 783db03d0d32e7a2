# Receive clock ECO of the routed tte, in shift mode, ahead of the ECO route
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_3_eco_func
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte_shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# receive lane trees
# A tree is walked from the net that the lane's input buffer drives. Dummy loads of the tree
# builder (clkload*) drive nothing and are left out.
proc lane_root {lane} {
    set mux [[ord::get_db_block] findInst "g_rx_clock\\\[$lane\\\].u_rx_clock_mux.u_mux"]
    if {$mux eq "NULL"} { flow_error "no receive clock mux of lane $lane" }
    set loads [net_loads [[$mux findITerm Y] getNet]]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        flow_error "lane $lane: the clock mux does not drive one input buffer"
    }
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# nets of a tree, each with its buffer loads and register clock pins
proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set buffers {}
        set registers {}
        foreach iterm [net_loads $net] {
            if {[is_buffer [$iterm getInst]]} {
                lappend buffers $iterm
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend registers $iterm
            }
        }
        lappend nets [list $net $buffers $registers]
    }
    return $nets
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers above the leaves
# The tree builder can leave a register on a branch net, one buffer stage (about 25 ps at SS) ahead
# of its lane's leaves, which alone takes most of the 25 ps skew budget. Each such register moves
# to the nearest leaf net of its tree.
proc lift_registers {lane} {
    set nets [tree_nets [lane_root $lane]]
    set leaves {}
    foreach entry $nets {
        lassign $entry net buffers registers
        if {![llength $buffers] && [llength $registers]} { lappend leaves $net }
    }
    set moved 0
    foreach entry $nets {
        lassign $entry net buffers registers
        if {![llength $buffers]} continue
        foreach pin $registers {
            lassign [pin_center $pin] x y
            set best ""
            set best_distance 1e18
            foreach leaf $leaves {
                foreach other [net_loads $leaf] {
                    lassign [pin_center $other] u v
                    set distance [expr {abs($u - $x) + abs($v - $y)}]
                    if {$distance < $best_distance} {
                        set best $leaf
                        set best_distance $distance
                    }
                }
            }
            if {$best eq ""} { flow_error "lane $lane: no leaf net for [[$pin getInst] getName]" }
            puts [format "lane %d: %s moves from %s to %s (%.1f um)" $lane [[$pin getInst] getName] \
                [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
            $pin disconnect
            $pin connect $best
            incr moved
        }
    }
    return $moved
}

# trunk buffers in series
# Lane 0's write side lies about 100 um east of its clock pin, and the tree builder reaches it with
# a repeater and a top buffer that drives only the two branch buffers. These two stages in series
# put the lane over the 150 ps insertion limit at SS, so the input buffer (BUFx12f) drives the
# 120 um to the branch buffers on M4 to M7 itself. A trunk with one buffer ahead of its first
# branching is left as it is.
proc collapse_trunk {lane} {
    set root [lane_root $lane]
    set series {}
    set net $root
    while {1} {
        set loads [net_loads $net]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
        set inst [[lindex $loads 0] getInst]
        lappend series $inst
        set net [[$inst findITerm Y] getNet]
    }
    set branches [net_loads $net]
    if {[llength $series] < 2} { return 0 }
    if {[llength $branches] > 2} {
        # the last buffer drives a wide branching, so it stays
        set series [lrange $series 0 end-1]
        set net [[[lindex $series end] findITerm Y] getNet]
        set branches [net_loads $net]
        if {[llength $series] < 1} { return 0 }
    }
    puts "lane $lane: [$root getName] drives [llength $branches] branch buffers, [join [lmap inst $series {$inst getName}] {, }] removed"
    foreach pin $branches {
        $pin disconnect
        $pin connect $root
    }
    set outputs [lmap inst $series {[$inst findITerm Y] getNet}]
    foreach inst $series {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { $iterm disconnect }
        }
        odb::dbInst_destroy $inst
    }
    # dummy loads on the removed nets go with them
    foreach output $outputs {
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {![string match clkload* [$load getName]]} { flow_error "[$output getName] still drives [$load getName]" }
            odb::dbInst_destroy $load
        }
        odb::dbNet_destroy $output
    }
    return [llength $series]
}

# shift hold from the receive lanes
# In shift mode scan_clk reaches the receive lane registers through a delay chain at each test mux
# (flow/cts_repair.tcl), sized there on the FIFO words alone. The write pointer's path into its
# synchronizer is shorter, so the chains are lengthened here on every path between a lane's
# registers and the rest of the block.
proc lane_clock_pins {lane} {
    set pins {}
    foreach entry [tree_nets [lane_root $lane]] {
        foreach iterm [lindex $entry 2] {
            lappend pins [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
    }
    return $pins
}

# Only paths between a lane's registers and registers off its tree count, in both directions.
proc cross_hold {lane direction} {
    set pins [lane_clock_pins $lane]
    set names [dict create]
    foreach pin $pins { dict set names [get_full_name [get_cells -of_objects $pin]] 1 }
    if {$direction eq "from"} {
        set paths [find_timing_paths -path_delay min -from $pins -group_path_count 2000 -endpoint_path_count 1]
    } else {
        set ends {}
        foreach pin $pins {
            foreach name {D SI} {
                set data [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/$name]
                if {$data ne ""} { lappend ends $data }
            }
        }
        set paths [find_timing_paths -path_delay min -to $ends -group_path_count 2000 -endpoint_path_count 1]
    }
    foreach path $paths {
        set other [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
        if {![dict exists $names [get_full_name [get_cells -of_objects $other]]]} {
            return [get_property $path slack]
        }
    }
    flow_error "no shift hold path $direction receive lane $lane to a register off its tree"
}

proc lane_hold {lane} {
    return [cross_hold $lane from]
}

proc into_lane_hold {lane} {
    return [cross_hold $lane to]
}

# The scan input of a lane's test mux is the one whose net leads back to scan_clk through buffers.
proc mux_scan_pin {lane} {
    set mux [[ord::get_db_block] findInst "g_rx_clock\\\[$lane\\\].u_rx_clock_mux.u_mux"]
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 40} {incr depth} {
            if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_clk] >= 0} {
                return $iterm
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $driver eq "" || ![is_buffer [$driver getInst]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    flow_error "lane $lane: no input of the test mux leads back to scan_clk"
}

# parasitics
# Slack is read on the first route's extraction, and the ECO's change is the difference of two
# placement estimates, one before and one after it.
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}
set extracted {}
foreach lane {0 1 2 3} {
    dict set extracted $lane [list [lane_hold $lane] [into_lane_hold $lane]]
}
set_parasitics
set estimated {}
foreach lane {0 1 2 3} {
    dict set estimated $lane [list [lane_hold $lane] [into_lane_hold $lane]]
}
proc expected_hold {lane {index 0}} {
    global extracted estimated
    set now [expr {$index ? [into_lane_hold $lane] : [lane_hold $lane]}]
    return [expr {[lindex [dict get $extracted $lane] $index] + $now - [lindex [dict get $estimated $lane] $index]}]
}

# tree edits
set lifted 0
set removed 0
foreach lane {0 1 2 3} {
    incr lifted [lift_registers $lane]
    incr removed [collapse_trunk $lane]
}
estimate_parasitics -placement
puts "ECO: $lifted registers moved to leaf nets, $removed trunk buffers removed"

# scan_clk delay
# The target covers the drift of the whole-block route after this stage (30.7 ps on this path at
# FF in full pass 16) and keeps the 10 ps ECO margin on top.
set shift_hold_target 40.0
set shift_delay_buffer BUFx2_ASAP7_75t_R
set shift_delay_limit 6
set added {}
foreach lane {0 1 2 3} {
    set before [expected_hold $lane]
    set count 0
    while {[expected_hold $lane] < $shift_hold_target && $count < $shift_delay_limit} {
        set pin [mux_scan_pin $lane]
        set driver [[[$pin getNet] getFirstOutput] getInst]
        set frozen [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        lassign [[$pin getInst] getLocation] x y
        insert_buffer -load_pins [get_pins [string map {\\ ""} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]] \
            -buffer_cell $shift_delay_buffer -buffer_name rx_shift_eco${lane}_$count \
            -net_name rx_shift_eco_clock${lane}_$count \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        $driver setDoNotTouch $frozen
        set buffer [[[$pin getNet] getFirstOutput] getInst]
        if {![string match rx_shift_eco* [$buffer getName]]} { flow_error "lane $lane: no delay buffer in front of the test mux" }
        lappend added $buffer
        incr count
        estimate_parasitics -placement
        puts [format "lane %d shift: buffer %d, hold from the lane %.1f ps, into the lane %.1f ps (expected)" \
            $lane $count [expected_hold $lane] [expected_hold $lane 1]]

        # A buffer that takes the hold into the lane under the margin comes out again, and the
        # lane keeps the hold from it that the buffers before gave.
        if {[expected_hold $lane 1] < $eco_hold_margin && $count > 1} {
            set input [[$buffer findITerm A] getNet]
            set output [$pin getNet]
            $pin disconnect
            $pin connect $input
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            set added [lrange $added 0 end-1]
            incr count -1
            estimate_parasitics -placement
            puts [format "lane %d shift: buffer %d removed, hold into the lane would fall under %.1f ps" \
                $lane [expr {$count + 1}] $eco_hold_margin]
            break
        }
    }
    puts [format "lane %d shift: %d delay buffers added, hold from the lane %.1f to %.1f ps, into the lane %.1f ps (expected)" \
        $lane $count $before [expected_hold $lane] [expected_hold $lane 1]]
    if {[expected_hold $lane] < $shift_hold_target} {
        puts [format "WARNING lane %d: shift hold from the lane %.1f ps expected, under the %.1f ps target" \
            $lane [expected_hold $lane] $shift_hold_target]
    }
    if {[expected_hold $lane] < $eco_hold_margin} {
        flow_error "lane $lane: shift hold from the lane stays under $eco_hold_margin ps after $count buffers"
    }
    if {[expected_hold $lane 1] < $eco_hold_margin} {
        flow_error "lane $lane: shift hold into the lane falls under $eco_hold_margin ps"
    }
}

# placement of the new buffers
# Every other cell is held while the new buffers are legalized. The buffers are frozen afterwards,
# like the delay chains ahead of them, once global_connect (which skips frozen cells) has run.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
check_supplies
foreach inst $added { $inst setDoNotTouch 1 }

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
save_stage 5_3_eco_clock
