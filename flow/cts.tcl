# Clock tree synthesis of tte
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_stage 3_place
read_constraints $project_dir/constraints/tte.sdc
set_parasitics

set block [ord::get_db_block]
set db [ord::get_db]

# lane port buffers
# The buffer that buffer_ports added on each lane data, valid and clock output is removed. The RTL
# already has a matched buffer there, and data and clock must keep the same cells to their pins.
set lane_ports [concat [get_ports tx_lclk*] [get_ports tx_lane*_data*] [get_ports tx_lane*_valid]]
foreach port $lane_ports {
    set bterm [$block findBTerm [get_full_name $port]]
    set port_net [$bterm getNet]
    set driver [[$port_net getFirstOutput] getInst]
    if {![string match output* [$driver getName]]} continue
    set inner [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    $bterm disconnect
    odb::dbNet_destroy $port_net
    $bterm connect $inner
}

# clock test muxes in SLVT
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *clock_mux* [$inst getName]] && [regexp {^(AO22x2|INVx1)_ASAP7_75t_[RL]$} $master -> kind]} {
        $inst swapMaster [$db findMaster ${kind}_ASAP7_75t_SL]
    }
}

# clock input buffers
# Each clock pin's buffer (flow/place.tcl) takes the strongest SLVT buffer, because it ends up
# driving the wire to its tree root (below). In LVT it took 25 to 28 ps of rx_lclk's 150 ps at SS.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source direction] ne "input"} continue
        set port [get_full_name $source]
        set net [[$block findBTerm $port] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match "${port}_input*" [$inst getName]]} {
                $inst swapMaster [$db findMaster $clock_input_buffer_tree]
            }
        }
    }
}

# macro clock pins
# The macro clock pins leave the tree here and get leaf buffers after it is built. The tree
# builder would give them a separate tree, clocked well before the flops.
set macro_clocks {}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
            if {[$iterm getNet] ne "NULL"} {
                lappend macro_clocks $iterm [clock_root $iterm]
                $iterm disconnect
            }
        }
    }
}

# lane clock gates
# The lane clock gates leave the tree here and join the lane leaves below. Left on it, they were
# counted as macros and split core_clk into two trees, one buffer stage deeper on every register.
foreach inst [$block getInsts] {
    if {[string match "u_tx_lane*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
    }
}

# tree synthesis
timed clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -apply_ndr none -repair_clock_nets

# leaf search
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_leaf {x y root} {
    set best ""
    set best_distance 1e18
    foreach flop [scan_flops] {
        set clock [$flop findITerm CLK]
        lassign [pin_center $clock] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $best_distance && [clock_root $clock] eq $root} {
            set best [$clock getNet]
            set best_distance $distance
        }
    }
    return $best
}

# leaf at a sibling's depth
proc add_leaf {name sibling sinks} {
    global block db clock_leaf_buffer
    set parent [[[[$sibling getFirstOutput] getInst] findITerm A] getNet]
    set xs [lmap pin $sinks {lindex [pin_center $pin] 0}]
    set ys [lmap pin $sinks {lindex [pin_center $pin] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_leaf_buffer] clkbuf_$name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $sinks {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
    }
    return $net
}

# macro leaves
set count 0
foreach {iterm root} $macro_clocks {
    lassign [pin_center $iterm] x y
    set sibling [nearest_leaf $x $y $root]
    if {$sibling eq ""} {
        flow_error "no leaf net of $root for [[$iterm getInst] getName]"
    }
    add_leaf macro_$count $sibling [list $iterm]
    incr count
}

# lane leaves
# Each lane's 33 launch flops and its clock gate share one leaf buffer, at the depth of the leaf
# that held most of the flops, so that data and clock part only after it.
foreach lane {0 1 2 3} {
    set gate ""
    set launch {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "u_tx_lane$lane.*" $name]} continue
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate $inst
        } elseif {[string match "u_tx_lane$lane.launch_*" $name] && [string match SDFH* $master]} {
            lappend launch $inst
        }
    }
    if {$gate eq "" || [llength $launch] != 33} {
        flow_error "lane $lane: clock gate '$gate' and [llength $launch] launch flops, expected 33"
    }
    set flops_on {}
    foreach flop $launch {
        dict incr flops_on [[$flop findITerm CLK] getNet]
    }
    set sibling [lindex [lsort -stride 2 -index 1 -integer -decreasing $flops_on] 0]
    set sinks [concat [lmap flop $launch {$flop findITerm CLK}] [list [$gate findITerm CLK]]]
    set net [add_leaf tx_lane$lane $sibling $sinks]
    puts "lane $lane: [llength $sinks] sinks on [$net getName], beside [$sibling getName]"
}

# input buffers behind the test muxes
# Each clock's input buffer moves from ahead of its test mux to behind it, so that the mux drives
# a short wire and the strong buffer drives the long one to the tree. This is done after tree
# synthesis, because the tree builder skips a root net that a buffer drives (CTS-0105).
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source direction] ne "input"} continue
        set port [get_full_name $source]
        set port_net [[$block findBTerm $port] getNet]
        set buffer ""
        foreach iterm [$port_net getITerms] {
            if {[string match "${port}_input*" [[$iterm getInst] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} continue
        set middle [[$buffer findITerm Y] getNet]
        set loads [lmap iterm [$middle getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![string match *clock_mux* [[[lindex $loads 0] getInst] getName]]} continue
        set mux_pin [lindex $loads 0]
        set mux [$mux_pin getInst]
        set root [[$mux findITerm Y] getNet]
        $mux_pin disconnect
        $mux_pin connect $port_net
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        [$mux findITerm Y] disconnect
        [$mux findITerm Y] connect $middle
        [$buffer findITerm A] connect $middle
        [$buffer findITerm Y] connect $root
        puts "$port: [$mux getName] drives [$buffer getName], which drives [$root getName]"
    }
}

save_stage 4_1_tree
