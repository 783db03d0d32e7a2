# Held-wire ECO route probe on 5_3_eco_func (outside the flow and CI)
# Routes the ECO's touched nets again while every other net keeps the first route's wires: each
# held net becomes a special net whose wires are its shapes (segments, vias and the router's
# patches), so that neither router touches it, and gets its wires back after the detailed route.
# Nets whose wires on M1 to FREE_LEVEL (default 4) pass within FREE_HALO um (default 1.0) of a
# cell on a touched net are routed again too. With GRT_OBSTRUCTIONS (default 1) the held segments
# are obstructions during the global route, which ignores special wires. ECO_END_ITER (default 40)
# ends the detailed route. The result is saved as 5_3_eco_held; a net left without wires stops the
# probe. Run with TTE_BUILD naming a build folder that holds 5_3_eco_func.odb and the two
# touched-net lists (run record ECO route probe 2).
source [file join [file dirname [info script]] .. flow setup.tcl]
load_stage 5_3_eco_func
set block [ord::get_db_block]

# touched nets
set touched {}
foreach list [list $build_dir/5_3_eco_shift_nets.txt $build_dir/5_3_eco_func_nets.txt] {
    set channel [open $list]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name ne "" && [$block findNet $name] ne "NULL"} {
            dict set touched $name 1
        }
    }
    close $channel
}
set clock_nets 0
dict for {name _} $touched {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} { incr clock_nets }
}
puts "ECO: [dict size $touched] touched nets, $clock_nets of them clock nets"

# held nets
proc via_origin {via shape} {
    set box [$via getBBox]
    return [list [expr {[odb::dbShape_xMin $shape] - [$box xMin]}] [expr {[odb::dbShape_yMin $shape] - [$box yMin]}]]
}
set start [clock milliseconds]
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set pshape [odb::new_dbWirePathShape]

# freed nets
# A net whose wires on M1 to FREE_LEVEL pass within FREE_HALO um of a cell on a touched net is
# routed again too, so that the touched pins have room.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set free_halo [expr {round([expr {[info exists ::env(FREE_HALO)] ? $::env(FREE_HALO) : 1.0}] * $dbu)}]
set free_level [expr {[info exists ::env(FREE_LEVEL)] ? $::env(FREE_LEVEL) : 4}]
set bin [expr {2 * $dbu}]
set free_bins [dict create]
set near_cells {}
dict for {name _} $touched {
    foreach iterm [[$block findNet $name] getITerms] {
        dict set near_cells [[$iterm getInst] getName] 1
    }
}
dict for {name _} $near_cells {
    set box [[$block findInst $name] getBBox]
    set x1 [expr {[$box xMin] - $free_halo}]
    set y1 [expr {[$box yMin] - $free_halo}]
    set x2 [expr {[$box xMax] + $free_halo}]
    set y2 [expr {[$box yMax] + $free_halo}]
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
        for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
            dict lappend free_bins $x,$y [list $x1 $y1 $x2 $y2]
        }
    }
}
proc near_touched {wire} {
    global itr path pshape bin free_bins free_level
    odb::dbWirePathItr_begin $itr $wire
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $itr $pshape]} {
            set shape [odb::dbWirePathShape_shape_get $pshape]
            if {[odb::dbShape_isVia $shape]} continue
            if {[[odb::dbShape_getTechLayer $shape] getRoutingLevel] > $free_level} continue
            set sx1 [odb::dbShape_xMin $shape]
            set sy1 [odb::dbShape_yMin $shape]
            set sx2 [odb::dbShape_xMax $shape]
            set sy2 [odb::dbShape_yMax $shape]
            for {set x [expr {$sx1 / $bin}]} {$x <= $sx2 / $bin} {incr x} {
                for {set y [expr {$sy1 / $bin}]} {$y <= $sy2 / $bin} {incr y} {
                    if {![dict exists $free_bins $x,$y]} continue
                    foreach box [dict get $free_bins $x,$y] {
                        lassign $box x1 y1 x2 y2
                        if {$sx2 >= $x1 && $sx1 <= $x2 && $sy2 >= $y1 && $sy1 <= $y2} { return 1 }
                    }
                }
            }
        }
    }
    return 0
}
set freed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[near_touched $wire]} {
        dict set touched [$net getName] 1
        incr freed
    }
}
puts [format "ECO: %d nets within %.1f um of the %d cells on touched nets freed (M1 to level %d), %.1f s" \
    $freed [expr {double($free_halo) / $dbu}] [dict size $near_cells] $free_level [expr {([clock milliseconds] - $start) / 1000.0}]]

set held {}
set boxes 0
set destroyed 0
set decoder [odb::new_dbWireDecoder]
set patches 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $touched [$net getName]]} {
        odb::dbWire_destroy $wire
        incr destroyed
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $itr $wire
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $itr $pshape]} {
            set shape [odb::dbWirePathShape_shape_get $pshape]
            if {[odb::dbShape_isVia $shape]} {
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
                lassign [via_origin $via $shape] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
                    [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
            }
            incr boxes
        }
    }
    # patches
    # The path iterator leaves out the router's patches (RECT), which the wire stores as a RECT
    # opcode and three operands, offsets from the last point on the current layer.
    set deltas {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend deltas [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
    }
    if {[llength $deltas] > 0} {
        odb::dbWireDecoder_begin $decoder $wire
        set rect 0
        while {1} {
            set opcode [odb::dbWireDecoder_next $decoder]
            if {$opcode == 12} break
            if {$opcode == 4 || $opcode == 5} {
                lassign [odb::dbWireDecoder_getPoint $decoder] x y
            } elseif {$opcode == 8} {
                lassign [lindex $deltas $rect] dx1 dy1 dx2 dy2
                odb::dbSBox_create $swire [odb::dbWireDecoder_getLayer $decoder] [expr {$x + $dx1}] \
                    [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
                incr rect
                incr patches
            }
        }
        if {$rect != [llength $deltas]} {
            flow_error "net [$net getName]: $rect patches decoded against [llength $deltas] stored"
        }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held $net $wire
}
puts [format "ECO: %d nets held as special wires (%d boxes, %d patches), %d touched wires destroyed, %.1f s" \
    [expr {[llength $held] / 2}] $boxes $patches $destroyed [expr {([clock milliseconds] - $start) / 1000.0}]]

# route
set end_iterations [expr {[info exists ::env(ECO_END_ITER)] ? $::env(ECO_END_ITER) : 40}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
# The global router ignores special wires, so each held wire segment is an obstruction while it
# routes, and the obstructions go again before the detailed route, which sees the held wires.
set obstructions {}
if {![info exists ::env(GRT_OBSTRUCTIONS)] || $::env(GRT_OBSTRUCTIONS)} {
    set start [clock milliseconds]
    foreach {net wire} $held {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} continue
                set layer [$sbox getTechLayer]
                if {[$layer getRoutingLevel] < 2} continue
                lappend obstructions [odb::dbObstruction_create $block $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    puts [format "ECO: %d obstructions for the global route, %.1f s" [llength $obstructions] \
        [expr {([clock milliseconds] - $start) / 1000.0}]]
}
timed global_route -congestion_report_file $build_dir/reports/5_3_eco_held_congestion.rpt -verbose \
    -allow_congestion -congestion_iterations 50
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
timed detailed_route -output_drc $build_dir/reports/5_3_eco_held_drc.rpt -droute_end_iter $end_iterations -verbose 1

# held nets back
set start [clock milliseconds]
foreach {net wire} $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $wire attach $net
}
puts [format "ECO: held wires restored, %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} {
    flow_error "[llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
set violations 0
if {[file exists $build_dir/reports/5_3_eco_held_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $build_dir/reports/5_3_eco_held_drc.rpt]]]
}
puts "router violations $violations"
save_stage 5_3_eco_held
