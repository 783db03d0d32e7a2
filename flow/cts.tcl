# Clock trees of tte and repair against the propagated clocks
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_stage 3_place
read_constraints $project_dir/constraints/tte.sdc
set_parasitics

set block [ord::get_db_block]
set db [ord::get_db]

# lane outputs
# The RTL puts a matched buffer on every lane data, valid and clock output, so the second buffer
# that buffer_ports added goes again, and data and clock keep the same cells to their pins.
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

# test muxes
# The clock muxes drive the roots of every tree, so they take the fastest flavour.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *clock_mux* [$inst getName]] && [regexp {^(AO22x2|INVx1)_ASAP7_75t_[RL]$} $master -> kind]} {
        $inst swapMaster [$db findMaster ${kind}_ASAP7_75t_SL]
    }
}

# clock input buffers
# Each clock port's buffer at its pin (flow/place.tcl) ends up driving the wire to its tree's root
# (below). In LVT it took 25 to 28 ps at SS of rx_lclk's 150 ps, so it takes the strongest SLVT
# buffer here.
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

# The tree builder would give the macros a tree of their own, clocked well before the flops. They
# leave the tree here and get leaf buffers of their own afterwards.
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

# The lane clock gates go on the lane leaves below. Left on the tree, the builder counted them as
# macros and split core_clk's root into two trees, which cost one buffer stage of insertion delay
# on every register in full pass 4.
foreach inst [$block getInsts] {
    if {[string match "u_tx_lane*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
    }
}

timed clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -apply_ndr none -repair_clock_nets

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

# A new leaf buffer beside its sinks, fed from the net that feeds a given leaf, so it sits at that
# leaf's depth in the tree.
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
# Each lane's launch flops and its forwarded clock's gate get one leaf buffer of their own, at
# the depth of the leaf that held most of those flops, so data and clock part only after it.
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
# only the short wire to the buffer and the strong buffer drives the long one to the tree. This
# took core_clk's insertion delay from 361.7 to 333.0 ps and rx_lclk0's from 206.0 to 171.4 ps on
# full pass 9's tree with placement estimates (probe-tree-mux-first). It is done once the trees
# are built, because the tree builder skips a root net that a buffer drives (CTS-0105).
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
