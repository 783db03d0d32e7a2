# Transmit lane window of tte: launch cells beside their pins, and the forwarded clocks delayed to
# the middle of the window at SS
source [file join [file dirname [info script]] setup.tcl]
if {$corners ne "slow"} {
    flow_error "the lane window is judged with the slow corner alone, set TTE_CORNER=slow"
}
load_stage 4_1_tree
set block [ord::get_db_block]
set db [ord::get_db]

# Each lane's data must reach its pins within 25 ps of the forwarded clock, early and late. With
# both corners loaded a generated clock's latency mixes them, so this stage runs with SS alone.
proc lane_cells {lane} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "u_tx_lane$lane.*" [$inst getName]] || [string match "lane_delay${lane}_*" [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# The port buffer of each output, the launch flop behind it and the inverter between them.
proc launch_chain {buffer} {
    set cells [list $buffer]
    set net [[$buffer findITerm A] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [[$net getFirstOutput] getInst]
        lappend cells $driver
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return $cells
        }
        set net [[$driver findITerm A] getNet]
    }
    flow_error "no launch flop behind [$buffer getName]"
}

proc lane_slack {lane delay} {
    set paths [find_timing_paths -to [get_ports "tx_lane${lane}_data* tx_lane${lane}_valid"] \
        -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        if {[get_name [get_property $path endpoint_clock]] ne "tx_lclk$lane"} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        flow_error "no window path of lane $lane"
    }
    return $worst
}

# feed of the lane leaves
# The tree builder gave each lane leaf the net of a last-level tree buffer (flow/cts.tcl), and the
# leaf then follows its sinks to the pins, with four local buffers under it. In full pass 3 that
# net ran 50 ps of wire to the south edge (171 ps of slew at the leaf), and with the local buffers'
# extra stage lane 3's launch flops were clocked about 45 ps after the bulk of the core at SS,
# which broke the core_clk port register skew (114.7 ps against 45.45). The leaf is fed instead
# from the output net of a tree buffer one level higher, at the tree point nearest the leaf, so
# that its path has as many buffers as any other register's and little wire of its own.

# Buffers between a tree buffer and the first cell above it that is not a buffer (the test mux).
proc tree_depth {inst} {
    set depth 0
    set current $inst
    while {$depth < 64} {
        set net [[$current findITerm A] getNet]
        if {$net eq "NULL"} {
            flow_error "tree buffer [$current getName] has no input net"
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            return [list $depth NULL]
        }
        set driver [$output getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return [list $depth $driver]
        }
        set current $driver
        incr depth
    }
    flow_error "no tree root above [$inst getName]"
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc refeed_lane_leaf {lane leaf} {
    global block
    set old_net [[$leaf findITerm A] getNet]
    set last [[$old_net getFirstOutput] getInst]
    set upper [[[[$last findITerm A] getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$upper getMaster] getName]]} {
        flow_error "lane $lane: the leaf's feed [$last getName] has no tree buffer above it"
    }
    lassign [tree_depth $upper] depth root
    lassign [inst_center $leaf] x y
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
        if {[tree_depth $inst] ne [list $depth $root]} continue
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            lassign [inst_center [$iterm getInst]] u v
            set distance [expr {abs($u - $x) + abs($v - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        flow_error "lane $lane: no tree net at depth $depth under [$root getName]"
    }
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $best
    puts [format "lane %d: leaf fed from %s (depth %d) in place of %s, nearest tree pin %.1f um away" \
        $lane [$best getName] $depth [$old_net getName] [ord::dbu_to_microns $best_distance]]
}

# launch cells
# The launch flop and its inverter go straight above the port buffer, and any wire buffer that
# placement put between them goes, so every bit has the same short path. The flops take the
# strongest drive and the fastest flavour, which shortens the data side.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lane_gate_cell ICGx4_ASAP7_75t_SL
set lane_local_buffer BUFx8_ASAP7_75t_SL
foreach lane {0 1 2 3} {
    foreach inst [lane_cells $lane] {
        if {![string match "*_buffer" [$inst getName]] || [string match "*u_clock_buffer" [$inst getName]]} continue
        set chain [launch_chain $inst]
        set flop [lindex $chain end]
        foreach wire [lrange $chain 1 end-1] {
            if {[string match BUF* [[$wire getMaster] getName]]} {
                set inner [[$wire findITerm A] getNet]
                set outer [[$wire findITerm Y] getNet]
                set sink [$inst findITerm A]
                foreach iterm [$outer getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $inner
                    }
                }
                odb::dbInst_destroy $wire
                odb::dbNet_destroy $outer
            }
        }
        set chain [launch_chain $inst]
        lassign [$inst getLocation] x y
        set level 1
        foreach cell [lrange $chain 1 end] {
            set master [[$cell getMaster] getName]
            if {[string match SDFH* $master]} {
                $cell swapMaster [$db findMaster SDFHx4_ASAP7_75t_SL]
            } elseif {[string match INV* $master]} {
                $cell swapMaster [$db findMaster INVx2_ASAP7_75t_SL]
            }
            $cell setLocation $x [expr {$y + $level * $row_height}]
            incr level
        }
        $inst swapMaster [$db findMaster BUFx4_ASAP7_75t_SL]
    }
    # The gate takes the launch flops' drive and flavour: the RTL's ICGx1 in RVT took 143 ps at SS
    # where the flop's clock-to-output takes 65, and the difference went into the window's
    # uncommon path twice over.
    set clock_buffer [$block findInst u_tx_lane$lane.u_clock_buffer]
    set gate [lindex [lmap inst [lane_cells $lane] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
    lassign [$clock_buffer getLocation] x y
    $gate setLocation $x [expr {$y + $row_height}]
    $gate swapMaster [$db findMaster $lane_gate_cell]
    $clock_buffer swapMaster [$db findMaster BUFx4_ASAP7_75t_SL]

    # The lane's leaf buffer follows its sinks to the pins, two rows above the launch flops and in
    # the middle of them, and drives four local buffers, one row above the flops, each in the
    # middle of a quarter of the lane's sinks. Left where the flops had been, the leaf drove 30 to
    # 60 um of wire and the lanes were clocked about 100 ps after the bulk of the core; moved
    # alone, it clocked the lane's end flops 17 ps after its middle ones, which the window can't
    # carry.
    set leaf [$block findInst clkbuf_tx_lane$lane]
    if {$leaf eq "NULL"} {
        flow_error "lane $lane has no leaf buffer clkbuf_tx_lane$lane"
    }
    set leaf_net [[$leaf findITerm Y] getNet]
    set sinks {}
    set top 0
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm getInst] eq $leaf} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
        set top [expr {max($top, [$box yMax])}]
    }
    if {[llength $sinks] != 34} {
        flow_error "lane $lane: [llength $sinks] sinks on its leaf, expected 33 launch flops and the gate"
    }
    set sinks [lsort -integer -index 1 $sinks]
    set count [llength $sinks]
    set width [[$leaf getMaster] getWidth]
    $leaf setLocation [expr {int(([lindex $sinks 0 1] + [lindex $sinks end 1] - $width) / 2)}] \
        [expr {$top + $row_height}]
    refeed_lane_leaf $lane $leaf
    foreach group {0 1 2 3} {
        set members [lrange $sinks [expr {$group * $count / 4}] [expr {($group + 1) * $count / 4 - 1}]]
        set local [odb::dbInst_create $block [$db findMaster $lane_local_buffer] clkbuf_tx_lane${lane}_$group]
        set local_width [[$local getMaster] getWidth]
        $local setLocation [expr {int(([lindex $members 0 1] + [lindex $members end 1] - $local_width) / 2)}] $top
        $local setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_tx_lane${lane}_$group]
        $net setSigType CLOCK
        [$local findITerm A] connect $leaf_net
        [$local findITerm Y] connect $net
        foreach member $members {
            set pin [lindex $member 0]
            $pin disconnect
            $pin connect $net
        }
    }
}
detailed_placement
check_placement -verbose

# timing with the tree
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_constraints $project_dir/constraints/tte_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock delay
# Each delay buffer moves the window by its own delay, about 15 ps, so the count comes from the
# gap between the late and early slack, and a second round corrects it. Every timing update takes
# most of a minute on the whole block.
set lane_delay_buffer BUFx2_ASAP7_75t_SL
set lane_buffer_delay 15.0
set lane_added {0 0 1 0 2 0 3 0}
foreach lane {0 1 2 3} {
    puts [format "lane %d before: window slack late %.1f ps, early %.1f ps at SS" $lane \
        [lane_slack $lane max] [lane_slack $lane min]]
}
foreach round {1 2} {
    set gaps {}
    foreach lane {0 1 2 3} {
        dict set gaps $lane [expr {([lane_slack $lane min] - [lane_slack $lane max]) / 2.0}]
    }
    foreach lane {0 1 2 3} {
        set count [expr {int(round([dict get $gaps $lane] / $lane_buffer_delay))}]
        set gate [lindex [lmap inst [lane_cells $lane] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
        lassign [$gate getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set name [dict get $lane_added $lane]
            set net [[$gate findITerm GCLK] getNet]
            insert_buffer -net [$net getName] -buffer_cell $lane_delay_buffer -buffer_name lane_delay${lane}_$name \
                -net_name lane_clock${lane}_$name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            dict incr lane_added $lane
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

# Frozen cells are skipped by global_connect, so the new delay buffers get their supplies first.
global_connect

# The window's gates, buffers and clock cells are now set, so repair must leave them alone. The
# launch flops stay free, because hold repair must be able to buffer their scan inputs, and
# RSZ-3009 stops it when the load it picks is frozen.
foreach lane {0 1 2 3} {
    puts [format "lane %d: %d delay buffers, window slack late %.1f ps, early %.1f ps at SS" $lane \
        [dict get $lane_added $lane] [lane_slack $lane max] [lane_slack $lane min]]
    foreach inst [lane_cells $lane] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
report_checks -to [get_ports "tx_lane*_data* tx_lane*_valid"] -path_delay min_max -group_path_count 4 \
    -format full_clock_expanded -digits 1
global_connect
save_stage 4_2_lanes
