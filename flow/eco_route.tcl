# Routing after the ECO (flow/eco.tcl)
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_3_eco_clock
# The SDC tells the global router which nets are clocks (GRT-0019). Without it, pass 12b's global
# route found no clock nets, against 2,930 at 5_1, and routed the trees as signal nets.
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte_func.sdc
set_propagated_clock [all_clocks]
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

# attempts
# The last attempt routes the whole block again in detail, and make runs only that one by default
# (ECO_ROUTE_ATTEMPTS). An earlier attempt reroutes the touched nets and the nets at the router's
# markers, and after the first also every net of a cell within a micron of a pin that stopped an
# earlier attempt (DRT-1231, listed by make). Every partial attempt on this block has stopped on
# DRT-1231 (run record Full pass 12).
set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
set last_attempt [expr {[info exists ::env(ECO_ROUTE_LAST)] ? $::env(ECO_ROUTE_LAST) : 1}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo $dbu
# cells by 5 um bin
set bin [expr {5 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            dict lappend bins $x,$y $inst
        }
    }
}

# markers left by detailed routing
# Detailed routing stops at a fixed iteration (flow/detail_route.tcl), so a few markers can remain.
# Every net that a marker names, and every net of a cell within a micron of its box, is rerouted.
source [file join [file dirname [info script]] route_markers.tcl]
set report $build_dir/reports/5_route_drc.rpt
set route_log $build_dir/logs/5_route.log
if {[file exists $report]} {
    set markers [read_route_markers $report]
} elseif {[file exists $route_log] && ![catch {exec grep -x {router violations 0} $route_log}]} {
    set markers {}
} else {
    flow_error "no marker report $report, and the route log does not say that none was left"
}
set marker_nets 0
proc add_marker_net {net} {
    upvar touched touched marker_nets marker_nets
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] 1
        incr marker_nets
    }
}
foreach marker $markers {
    foreach source [dict get $marker sources] {
        lassign $source kind name
        switch $kind {
            net {
                set net [$block findNet $name]
                if {$net eq "NULL"} { flow_error "marker net $name is not in the block" }
                add_marker_net $net
            }
            iterm {
                set split [string last / $name]
                set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
                if {$inst eq "NULL"} { flow_error "marker pin $name is not in the block" }
                add_marker_net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
            }
            inst {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} { flow_error "marker cell $name is not in the block" }
                foreach iterm [$inst getITerms] { add_marker_net [$iterm getNet] }
            }
            bterm {
                set bterm [$block findBTerm $name]
                if {$bterm eq "NULL"} { flow_error "marker port $name is not in the block" }
                add_marker_net [$bterm getNet]
            }
        }
    }
    lassign [dict get $marker box] x1 y1 x2 y2
    set x1 [expr {round($x1 * $dbu) - $halo}]
    set y1 [expr {round($y1 * $dbu) - $halo}]
    set x2 [expr {round($x2 * $dbu) + $halo}]
    set y2 [expr {round($y2 * $dbu) + $halo}]
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
        for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
            if {![dict exists $bins $x,$y]} continue
            foreach other [dict get $bins $x,$y] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x1 || [$other_box xMin] > $x2 || [$other_box yMax] < $y1 || [$other_box yMin] > $y2} continue
                foreach iterm [$other getITerms] { add_marker_net [$iterm getNet] }
            }
        }
    }
}
puts "ECO: [llength $markers] markers left by detailed routing, $marker_nets nets at them added"

# nothing to reroute
if {[dict size $touched] == 0} {
    puts "ECO: no nets to route again"
    save_stage 5_3_eco
    exit
}

# cells at blocked pins
set blocked_list $build_dir/5_3_eco_blocked_pins.txt
set blocked_nets 0
if {$attempt > 1} {
    if {![file exists $blocked_list]} { flow_error "no blocked pin list $blocked_list" }
    set channel [open $blocked_list]
    set blocked [split [string trim [read $channel]] \n]
    close $channel
    if {[llength $blocked] == 0} { flow_error "attempt $attempt without a blocked pin" }
    foreach name $blocked {
        set split [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { flow_error "blocked pin $name is not in the block" }
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $halo}]
        set y1 [expr {[$box yMin] - $halo}]
        set x2 [expr {[$box xMax] + $halo}]
        set y2 [expr {[$box yMax] + $halo}]
        for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
            for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
                if {![dict exists $bins $x,$y]} continue
                foreach other [dict get $bins $x,$y] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] < $x1 || [$other_box xMin] > $x2 || [$other_box yMax] < $y1 || [$other_box yMin] > $y2} continue
                    if {[$other isDoNotTouch]} continue
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $touched [$net getName]]} {
                            dict set touched [$net getName] 1
                            incr blocked_nets
                        }
                    }
                }
            }
        }
    }
    puts "ECO: [llength $blocked] blocked pins, $blocked_nets nets at them added"
}

set whole_block [expr {$attempt == $last_attempt}]
if {!$whole_block} {
    # incremental global route
    # Each touched net loses its wires and has one pin reconnected after the incremental route
    # starts, which is how the router learns of it. A frozen lane cell or net is unfrozen for the
    # reconnection alone (ODB-0370). This route gave none of the ECO's new nets guides (run record
    # Full pass 13).
    timed global_route -start_incremental -allow_congestion
    dict for {name _} $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            set inst [$iterm getInst]
            set frozen [list [$inst isDoNotTouch] [$net isDoNotTouch]]
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch [lindex $frozen 0]
            $net setDoNotTouch [lindex $frozen 1]
        }
    }
    puts "ECO: [dict size $touched] nets to route again, attempt $attempt"
    timed global_route -end_incremental -allow_congestion
} else {
    # whole block, last attempt
    # Every wire is destroyed, the block is routed globally again with the flow's settings
    # (flow/route.tcl) and the SDC's clock nets, and then routed again in detail. Pass 12 kept the
    # first route's guides and left 638 new nets without wires. Pass 12b routed globally afresh
    # without the SDC, so that the router found no clock nets, and read -561.9 ps at extraction.
    # Passes 13b and 13c gave only the touched and new nets fresh guides beside the first route's,
    # and their detailed routes converged far more slowly (run record Full pass 13).
    set destroyed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    set_parasitics
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
    timed global_route -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt -verbose \
        -allow_congestion -congestion_iterations 50 -resistance_aware
    puts "ECO: wires of $destroyed nets destroyed, attempt $attempt routes the whole block"
}

# detailed route
# A DRT-1231 stop before the last attempt exits with code 3, and make then runs the next attempt.
if {[catch {detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -droute_end_iter 40 -verbose 1} message]} {
    if {$message eq "DRT-1231" && $attempt < $last_attempt} {
        puts "ECO: a pin has no access point, attempt [expr {$attempt + 1}] follows"
        exit 3
    }
    flow_error "detailed routing stopped: $message"
}
# unrouted nets
# The router counts no open, so every net with two or more pins must have wires.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} {
    flow_error "[llength $unrouted] nets without wires after the ECO route: [lrange $unrouted 0 9]"
}
set violations 0
if {[file exists $build_dir/reports/5_3_eco_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $build_dir/reports/5_3_eco_drc.rpt]]]
}
puts "router violations $violations"
save_stage 5_3_eco
