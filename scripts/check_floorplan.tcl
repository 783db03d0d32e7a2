# floorplan and scan check of the placed tte
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/scan.tcl

# inputs and results
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
set passed 0
set failed 0

proc check {name ok {detail ""}} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name $detail"
    } else {
        incr failed
        puts "FAIL $name $detail"
    }
}

proc flow_error {message} {
    puts "FAIL flow $message"
    exit 1
}

# placed database
foreach file [list $placed_db $floorplan_db] {
    if {![file exists $file]} {
        puts "FAIL input $file is missing"
        exit 1
    }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $placed_db
set block [ord::get_db_block]

# geometry in microns
proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a x1 y1 x2 y2
    lassign $b u1 v1 u2 v2
    return [expr {$x1 < $u2 - 1e-3 && $u1 < $x2 - 1e-3 && $y1 < $v2 - 1e-3 && $v1 < $y2 - 1e-3}]
}

# flow settings
check settings/utilization [expr {$utilization == 0.53}] "($utilization)"
check settings/aspect [expr {$aspect == 1.5}] "($aspect)"
check settings/signal_layers [expr {$signal_layers eq {M2 M7}}] "($signal_layers)"
check settings/supply_pin_layer [expr {$supply_pin_layer eq "M7"}] "($supply_pin_layer)"
check settings/thread_count [expr {[string is integer -strict $thread_count] && $thread_count <= 8}] "($thread_count)"

# outline
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area [expr {$core_width * $core_height}]
check outline/aspect [expr {abs($core_width / $core_height - 1.5) < 0.02}] \
    [format "(%.2f x %.2f um, long edges north and south)" $core_width $core_height]

# utilization at the start, from the floorplan database
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set start_area 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_utilization [expr {$start_area / $core_area}]
check utilization/start [expr {abs($start_utilization - 0.53) <= 0.01}] [format "(%.1f%%)" [expr {100 * $start_utilization}]]

# placed utilization
set placed_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
puts [format "INFO utilization/placed %.1f%% with taps and macros" [expr {100 * $placed_area / $core_area}]]

# threshold voltage mix
set cells 0
set fast 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr fast
    }
}
check cells/slvt [expr {$cells > 0 && $fast <= 0.28 * $cells}] [format "(%.1f%% of %d cells)" [expr {100.0 * $fast / max($cells, 1)}] $cells]
check placement/placed [expr {$unplaced == 0}] "($unplaced unplaced)"

# macros
proc macros_of {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

set files [macros_of fakeregfile_128x64]
set banks [macros_of fakeram_256x128]
set staging {}
set tags {}
foreach inst $files {
    if {[string match *stage* [$inst getName]]} {
        lappend staging $inst
    } else {
        lappend tags $inst
    }
}
check macros/count [expr {[llength $staging] == 2 && [llength $tags] == 2 && [llength $banks] == 4}] \
    "([llength $staging] staging, [llength $tags] tag, [llength $banks] bank)"
set macros [concat $staging $tags $banks]

foreach inst $macros {
    set name [$inst getName]
    set box [box_um [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    check macros/inside/$name [expr {$x1 >= $core_left - 1e-3 && $x2 <= $core_right + 1e-3 && $y1 >= $core_bottom - 1e-3 && $y2 <= $core_top + 1e-3}]
    check macros/fixed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "([$inst getPlacementStatus])"
    set halo [$inst getHalo]
    check macros/halo/$name [expr {$halo ne "NULL" && [um [$halo xMin]] >= $macro_halo && [um [$halo yMin]] >= $macro_halo}]
    set keep_out [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
    set intruders 0
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] isBlock]} continue
        if {[[$other getMaster] getType] in {CORE_WELLTAP ENDCAP}} continue
        if {[overlaps $keep_out [box_um [$other getBBox]]]} {
            incr intruders
        }
    }
    check macros/keep_out/$name [expr {$intruders == 0}] "($intruders cells inside the halo)"
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
            check macros/overlap/$name 0 "(with [$other getName])"
        }
    }
}

# orientation (MY puts the pins east, R0 west)
proc orientations {insts} {
    return [lmap inst $insts {$inst getOrient}]
}
set staging_box [box_um [[lindex $staging 0] getBBox]]
check macros/staging [expr {[orientations $staging] eq {MY MY} && [lindex $staging_box 0] - $core_left < 1.0}] \
    "(west edge, pins east, [orientations $staging])"
set tag_boxes [lmap inst $tags {box_um [$inst getBBox]}]
set bank_west [lindex [box_um [[lindex $banks 0] getBBox]] 0]
set tag_stacked [expr {abs([lindex $tag_boxes 0 0] - [lindex $tag_boxes 1 0]) < 1e-3 && abs(abs([lindex $tag_boxes 0 1] - [lindex $tag_boxes 1 1]) - ([lindex $tag_boxes 0 3] - [lindex $tag_boxes 0 1])) < 0.3}]
# Allow two halos less one site (0.054 um) between tags and banks, because placement snaps to
# the site grid.
set tag_gap [expr {$bank_west - [lindex $tag_boxes 0 2]}]
check macros/tags [expr {[orientations $tags] eq {R0 R0} && $tag_stacked && $tag_gap > 2 * $macro_halo - 0.054 - 1e-3 && $tag_gap < 2 * $macro_halo + 1.0}] \
    "(stacked, pins west, [format %.2f $tag_gap] um west of bank 0, [orientations $tags])"
check macros/banks [expr {[orientations $banks] eq {MY R0 MY R0} && $core_right - [lindex [box_um [[lindex $banks end] getBBox]] 2] < 1.0}] \
    "(east edge, two pairs facing their channels, [orientations $banks])"

# pin channels
set channels 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [box_um [$blockage getBBox]]
    foreach {left right} [list {*}[lrange $banks 0 1] {*}[lrange $banks 2 3]] {
        set gap [list [lindex [box_um [$left getBBox]] 2] [lindex [box_um [$left getBBox]] 1] [lindex [box_um [$right getBBox]] 0] [lindex [box_um [$right getBBox]] 3]]
        if {[overlaps $box $gap]} {
            incr channels
        }
    }
}
check macros/channels [expr {$channels == 2}] "($channels channels under a soft blockage)"

# pins
proc pin_center {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc edge_of {location} {
    global die_left die_bottom die_right die_top
    lassign $location x y
    if {abs($y - $die_top) < 0.5} {return north}
    if {abs($y - $die_bottom) < 0.5} {return south}
    if {abs($x - $die_left) < 0.5} {return west}
    if {abs($x - $die_right) < 0.5} {return east}
    return inside
}

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Each group must lie on its edge between two x limits, in list order when ordered is set.
proc check_pins {group names edge {from -1e9} {to 1e9} {ordered 0}} {
    set wrong {}
    set previous -1e9
    foreach name $names {
        set location [pin_center $name]
        if {$location eq {}} {
            lappend wrong "$name missing"
            continue
        }
        lassign $location x y layer
        set along [expr {$edge in {north south} ? $x : $y}]
        if {[edge_of $location] ne $edge || ($edge in {north south} && ($x < $from || $x > $to))} {
            lappend wrong "$name at [format %.1f,%.1f $x $y]"
        } elseif {$ordered && $along <= $previous} {
            lappend wrong "$name out of order"
        }
        set previous $along
    }
    check pins/$group [expr {[llength $wrong] == 0}] "([llength $names] on $edge[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}])"
}

# PCIe streams
set middle [expr {($die_left + $die_right) / 2}]
foreach bus_name {tlp_in_hdr tlp_in_data} {
    check_pins $bus_name [bus $bus_name 128] north $die_left $middle 1
}
check_pins tlp_in_control {tlp_in_valid tlp_in_ready tlp_in_sop tlp_in_eop tlp_in_np_ok tlp_in_cpl_ok} north $die_left $middle
foreach bus_name {tlp_out_hdr tlp_out_data} {
    check_pins $bus_name [bus $bus_name 128] north $middle $die_right 1
}
check_pins tlp_out_control {tlp_out_valid tlp_out_ready tlp_out_sop tlp_out_eop tlp_out_np_ok} north $middle $die_right

# lanes
set quarter [expr {$core_width / 4}]
foreach lane {0 1 2 3} {
    set from [expr {$core_left + $lane * $quarter}]
    set to [expr {$from + $quarter}]
    set transmit [concat [bus tx_lane${lane}_data 32] tx_lane${lane}_valid]
    set receive [concat [bus rx_lane${lane}_data 32] rx_lane${lane}_valid]
    check_pins lane$lane/transmit [concat [lrange $transmit 0 15] tx_lclk$lane [lrange $transmit 16 end]] south $from $to 1
    check_pins lane$lane/receive [concat [lrange $receive 0 15] rx_lclk$lane [lrange $receive 16 end] rx_lane${lane}_rst_n] south $from $to 1
    set transmit_end [lindex [pin_center tx_lane${lane}_valid] 0]
    set receive_start [lindex [pin_center rx_lane${lane}_data\[0\]] 0]
    check pins/lane$lane/order [expr {$transmit_end < $receive_start}] "(transmit bits west of receive bits)"
    foreach {clock bits} [list tx_lclk$lane $transmit rx_lclk$lane $receive] {
        set xs [lmap name $bits {lindex [pin_center $name] 0}]
        set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set pitch [expr {([lindex $xs end] - [lindex $xs 0]) / ([llength $xs] - 1)}]
        set offset [expr {abs([lindex [pin_center $clock] 0] - $mean)}]
        check pins/lane$lane/$clock [expr {$offset <= $pitch}] [format "(%.2f um from the middle of its bits)" $offset]
    }
}
# ring, clocks and scan
check_pins west [concat ring_in_valid [bus ring_in_data 16] ring_out_valid [bus ring_out_data 16] \
    core_clk core_rst_n ring_clk ring_rst_n scan_clk test_mode scan_en [bus scan_in 16] [bus scan_out 16]] west

# pin layers
set layers {}
foreach bterm [$block getBTerms] {
    set location [pin_center [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected [expr {[edge_of $location] in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
    if {[lindex $location 2] ne $expected} {
        lappend layers [$bterm getName]
    }
}
check pins/layers [expr {[llength $layers] == 0}] "([llength $layers] signal pins off $pin_layer_vertical and $pin_layer_horizontal)"

# routing layers
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer $max_layer]
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                incr high
            }
        }
    }
}
check layers/supply [expr {$high == 0}] "($high supply shapes above $max_layer)"

# supply pins
set supply_pins {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend supply_pins "$name missing"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                lappend supply_pins "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
check layers/supply_pins [expr {[llength $supply_pins] == 0}] "([lsort -unique $supply_pins])"

# scan chains
# Follow connections through buffers and inverters, because repair may have buffered any scan net.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# pins and ports reached through repeaters
proc reached {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $pins $ports]
}

# scan enable
set flops [scan_flops]
lassign [reached [[$block findBTerm scan_en] getNet]] enabled
set enabled [lmap iterm $enabled {
    set inst [$iterm getInst]
    expr {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set enabled [lsort -unique $enabled]
set loose_enable [expr {[llength $flops] - [llength $enabled]}]
check scan/enable [expr {[llength $flops] > 0 && $loose_enable == 0}] "([llength $flops] scan flops, $loose_enable not on scan_en)"

# scan flop swap
# Only plain flops have a scan twin in ASAP7, so the reset synchronizers are not swapped.
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF[HL]QN}]]
check scan/swapped [expr {$plain == 0}] "($plain plain flops left)"

# chains
set chained {}
set chain_count 0
dict for {root chains} $scan_chains_of_root {
    foreach chain $chains {
        incr chain_count
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set members {}
        set problem ""
        set ports {}
        while {$net ne "NULL"} {
            lassign [reached $net] pins ports
            set next {}
            foreach iterm $pins {
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [$iterm getInst]
                }
            }
            if {[llength $next] == 0} break
            if {[llength $next] > 1} {
                set problem "forks after [llength $members] flops"
                break
            }
            if {[dict exists $chained $next]} {
                set problem "loops at [$next getName]"
                break
            }
            dict set chained $next $chain
            lappend members $next
            set net [[$next findITerm QN] getNet]
        }
        set roots [lsort -unique [lmap inst $members {clock_root [$inst findITerm CLK]}]]
        if {$problem eq ""} {
            if {![llength $members]} {
                set problem "not stitched"
            } elseif {"scan_out\[$chain\]" ni $ports} {
                set problem "does not reach scan_out\[$chain\]"
            } elseif {$roots ne [list $root]} {
                set problem "crosses clocks $roots"
            } elseif {[string match $sync_first_stage_pattern [[lindex $members end] getName]]} {
                set problem "ends on a synchronizer's first stage"
            }
        }
        check scan/chain$chain [expr {$problem eq ""}] "([llength $members] flops on $root[expr {$problem ne "" ? ", $problem" : ""}])"
    }
}
set missing [expr {[llength $flops] - [dict size $chained]}]
check scan/coverage [expr {$missing == 0 && $chain_count == 16}] "($chain_count chains, $missing scan flops on no chain)"


puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
