# Transmit lane window of tte
source [file join [file dirname [info script]] setup.tcl]
if {$corners ne "slow"} {
    flow_error "the lane window is judged with the slow corner alone, set TTE_CORNER=slow"
}
load_stage 4_1_tree
set block [ord::get_db_block]
set db [ord::get_db]

# lane queries
proc lane_cells {lane} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "u_tx_lane$lane.*" [$inst getName]] || [$inst getName] eq "clock_match_tx_lane$lane"} {
            lappend cells $inst
        }
    }
    return $cells
}

# port buffer, inverter and launch flop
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
# Each lane leaf is fed from a tree buffer one level above the one that the tree builder gave it
# (flow/cts.tcl), at the tree point nearest the leaf, so that its path has as many buffers as any
# other register's. Fed from the last level, it added a stage and 50 ps of wire to the south edge,
# and lane 3 broke the core_clk port register skew (run record Full pass 3).

# buffer depth below the test mux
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

# launch columns
# Every data, valid and clock output gets the same column of cells above its pin: port buffer,
# then inverter (a matched buffer on the clock), then launch flop (the clock gate on the clock).
# Flops are wider than the pin pitch, so alternate columns take theirs one row higher.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set launch_flop SDFHx4_ASAP7_75t_SL
set launch_inverter INVx2_ASAP7_75t_SL
set port_buffer BUFx6f_ASAP7_75t_SL
set lane_gate_cell ICGx4_ASAP7_75t_SL
# The clock's matched buffer is RVT, because flop and inverter outlast gate and SLVT buffer by
# 15 ps at SS and 7.5 ps at FF, and only the RVT buffer's extra delay (15.0 and 7.3 ps) tracks that.
set clock_match_cell BUFx4_ASAP7_75t_R
set lane_input_buffer BUFx4_ASAP7_75t_SL
set lane_leaf_buffer BUFx12f_ASAP7_75t_SL
set lane_branch_buffer BUFx8_ASAP7_75t_SL
set scan_out_buffer BUFx2_ASAP7_75t_SL

# rows and fixed cells
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMin] + 8 * $row_height} {
        dict lappend occupied [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
    }
}

# cell on the nearest free sites
proc place_in_row {inst x row} {
    global core row_height site_width occupied row_orients
    set width [[$inst getMaster] getWidth]
    set y [expr {[$core yMin] + $row * $row_height}]
    set start [expr {[$core xMin] + int(round(($x - $width / 2.0 - [$core xMin]) / $site_width)) * $site_width}]
    set taken [expr {[dict exists $occupied $row] ? [dict get $occupied $row] : {}}]
    for {set step 0} {$step < 400} {incr step} {
        set left [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
        set right [expr {$left + $width}]
        if {$left < [$core xMin] || $right > [$core xMax]} continue
        set free 1
        foreach span $taken {
            if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                set free 0
                break
            }
        }
        if {$free} {
            $inst setOrient [dict get $row_orients $y]
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            dict lappend occupied $row [list $left $right]
            return
        }
    }
    flow_error "no free sites for [$inst getName] in row $row"
}

# Wire buffers that placement put in front of a lane cell are removed, so that every column has
# the same cells.
proc remove_buffers_before {sink} {
    set net [$sink getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return
        }
        set inner [[$driver findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $inner
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $inner
    }
}

# columns of each lane
foreach lane {0 1 2 3} {
    set columns {}
    foreach port [concat [get_ports "tx_lane${lane}_data* tx_lane${lane}_valid"] [get_ports tx_lclk$lane]] {
        set bterm [$block findBTerm [get_full_name $port]]
        set pin_box [$bterm getBBox]
        set buffer [[[$bterm getNet] getFirstOutput] getInst]
        if {[get_full_name $port] eq "tx_lclk$lane"} {
            remove_buffers_before [$buffer findITerm A]
            set gate [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
            if {![string match ICG* [[$gate getMaster] getName]]} {
                flow_error "lane $lane: [$buffer getName] is not fed by its clock gate"
            }
            set match [odb::dbInst_create $block [$db findMaster $clock_match_cell] clock_match_tx_lane$lane]
            set net [odb::dbNet_create $block clock_match_tx_lane${lane}_net]
            set gated [[$gate findITerm GCLK] getNet]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $net
            [$match findITerm A] connect $gated
            [$match findITerm Y] connect $net
            $gate swapMaster [$db findMaster $lane_gate_cell]
            set chain [list $buffer $match $gate]
        } else {
            remove_buffers_before [$buffer findITerm A]
            remove_buffers_before [[[[[$buffer findITerm A] getNet] getFirstOutput] getInst] findITerm A]
            set chain [launch_chain $buffer]
            if {[llength $chain] != 3 || ![string match INV* [[[lindex $chain 1] getMaster] getName]]} {
                flow_error "lane $lane: [$buffer getName] is not fed by a launch flop through one inverter"
            }
            [lindex $chain 1] swapMaster [$db findMaster $launch_inverter]
            [lindex $chain 2] swapMaster [$db findMaster $launch_flop]
        }
        $buffer swapMaster [$db findMaster $port_buffer]
        lappend columns [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $chain]
    }
    set columns [lsort -integer -index 0 $columns]
    set index 0
    foreach column $columns {
        lassign $column x chain
        place_in_row [lindex $chain 0] $x 0
        place_in_row [lindex $chain 1] $x 1
        place_in_row [lindex $chain 2] $x [expr {2 + $index % 2}]
        incr index
    }

    # scan outputs
    # Each launch flop's scan load goes behind a small buffer beside its inverter, so that every QN
    # sees the same load. The wire to the next flop of the chain slowed QN by up to 15 ps at SS.
    foreach column $columns {
        lassign $column x chain
        lassign $chain buffer inverter flop
        if {[string match ICG* [[$flop getMaster] getName]]} continue
        set output [[$flop findITerm QN] getNet]
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] && [$iterm getInst] ne $inverter ? $iterm : [continue]}}]
        if {![llength $loads]} continue
        set name scan_out_tx_lane${lane}_[lsearch $columns $column]
        set scan_buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] $name]
        set scan_net [odb::dbNet_create $block ${name}_net]
        [$scan_buffer findITerm A] connect $output
        [$scan_buffer findITerm Y] connect $scan_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $scan_net
        }
        place_in_row $scan_buffer [expr {$x + [[$inverter getMaster] getWidth] + [[$scan_buffer getMaster] getWidth] / 2}] 1
    }

    # lane clock
    # The leaf buffer drives two branch buffers, each centred on half of the lane's 34 clock pins.
    # On a single net the end flops were clocked 6 ps after the middle ones at SS, from the wire
    # alone.
    set leaf [$block findInst clkbuf_tx_lane$lane]
    if {$leaf eq "NULL"} {
        flow_error "lane $lane has no leaf buffer clkbuf_tx_lane$lane"
    }
    set leaf_net [[$leaf findITerm Y] getNet]
    set sinks [lmap iterm [$leaf_net getITerms] {expr {[$iterm getInst] eq $leaf ? [continue] : [list $iterm [lindex [inst_center [$iterm getInst]] 0]]}}]
    if {[llength $sinks] != 34} {
        flow_error "lane $lane: [llength $sinks] sinks on its leaf, expected 33 launch flops and the gate"
    }
    $leaf swapMaster [$db findMaster $lane_leaf_buffer]
    place_in_row $leaf [expr {([lindex $columns 0 0] + [lindex $columns end 0]) / 2}] 5
    refeed_lane_leaf $lane $leaf
    set sinks [lsort -integer -index 1 $sinks]
    foreach half {0 1} {
        set members [lrange $sinks [expr {$half * 17}] [expr {$half * 17 + 16}]]
        set branch [odb::dbInst_create $block [$db findMaster $lane_branch_buffer] clkbuf_tx_lane${lane}_$half]
        set net [odb::dbNet_create $block clknet_tx_lane${lane}_$half]
        $net setSigType CLOCK
        [$branch findITerm A] connect $leaf_net
        [$branch findITerm Y] connect $net
        foreach member $members {
            set pin [lindex $member 0]
            $pin disconnect
            $pin connect $net
        }
        place_in_row $branch [expr {([lindex $members 0 1] + [lindex $members end 1]) / 2}] 4
    }

    # inputs of the frozen cells
    # Repair leaves alone any net with a frozen cell on it, so every net entering the lane's frozen
    # cells gets a buffer at the lane. The scan enable pins share one buffer, whichever branch of
    # the scan enable tree fed them.
    set frozen [lmap inst [lane_cells $lane] {expr {[string match SDFH* [[$inst getMaster] getName]] ? [continue] : $inst}}]
    foreach column $columns {
        lappend frozen {*}[lrange [lindex $column 1] 0 1]
    }
    set frozen [lsort -unique $frozen]
    dict set lane_frozen $lane $frozen
    set lane_insts [concat $frozen [lmap column $columns {lindex $column 1 2}]]
    set groups {}
    foreach inst $lane_insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
            if {[[$net getFirstOutput] getInst] in $lane_insts} continue
            if {[[$iterm getMTerm] getName] eq "SE"} {
                dict lappend groups scan_enable $iterm
            } elseif {$inst in $frozen} {
                dict lappend groups [$net getName] $iterm
            }
        }
    }
    set count 0
    dict for {name loads} $groups {
        set source [[lindex $loads 0] getNet]
        set xs [lmap iterm $loads {lindex [inst_center [$iterm getInst]] 0}]
        set buffer [odb::dbInst_create $block [$db findMaster $lane_input_buffer] lane_input_tx_lane${lane}_$count]
        set output [odb::dbNet_create $block lane_input_tx_lane${lane}_${count}_net]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $output
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        place_in_row $buffer [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] 5
        puts "lane $lane: [llength $loads] loads of $name behind [$buffer getName]"
        incr count
    }
}
detailed_placement
check_placement -verbose

# timing with the tree
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte_func.sdc
set_propagated_clock [all_clocks]
set_parasitics

# The new cells get their supplies before they are frozen, because global_connect skips frozen
# cells.
global_connect

# window freeze
# The window's gates, buffers and clock cells are frozen so that repair leaves them alone. The
# launch flops stay free, because hold repair must buffer their scan inputs and stops (RSZ-3009)
# when the load it picks is frozen.
foreach lane {0 1 2 3} {
    puts [format "lane %d: window slack late %.1f ps, early %.1f ps at SS" $lane \
        [lane_slack $lane max] [lane_slack $lane min]]
    foreach inst [dict get $lane_frozen $lane] {
        $inst setDoNotTouch 1
    }
}
report_checks -to [get_ports "tx_lane*_data* tx_lane*_valid"] -path_delay min_max -group_path_count 4 \
    -format full_clock_expanded -digits 1
save_stage 4_2_lanes
