# Scan insertion by odb

# scan chains by clock root
set scan_chains_of_root {
    core_clk {0 1 2 3 4 5 6 7 8 9 10}
    rx_lclk0 11
    rx_lclk1 12
    rx_lclk2 13
    rx_lclk3 14
    ring_clk 15
}
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage_pattern *sync*stage1*

# pin and port connections
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc bterm_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        flow_error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# flop swap
# ASAP7 has no scan flop with an asynchronous reset, so only the plain flops get a scan twin.
proc swap_scan_flops {} {
    global scan_twin
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [bterm_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_([A-Z]+)$} $name -> kind flavor]} continue
        set master [$db findMaster [dict get $scan_twin $kind]_ASAP7_75t_$flavor]
        set instance_name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $master $instance_name]
        dict for {pin net} $nets {
            connect_pin $twin $pin $net
        }
        connect_pin $twin SE $scan_enable
        incr count
    }
    puts "swapped $count flops for scan flops"
    return $count
}

# clock root of a pin, cached by net
set clock_root_of_net {}

proc clock_root {iterm} {
    global clock_root_of_net
    set first [$iterm getNet]
    if {$first eq "NULL"} {
        return ""
    }
    if {[dict exists $clock_root_of_net $first]} {
        return [dict get $clock_root_of_net $first]
    }
    set root ""
    set net $first
    for {set depth 0} {$depth < 32 && $root eq ""} {incr depth} {
        foreach bterm [$net getBTerms] {
            set root [$bterm getName]
        }
        if {$root ne ""} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                dict set inputs [[$pin getMTerm] getName] [$pin getNet]
            }
        }
        if {[dict exists $inputs A1] && [string match AO22* [[$inst getMaster] getName]]} {
            set net [dict get $inputs A1]
        } elseif {[dict exists $inputs CLK]} {
            set net [dict get $inputs CLK]
        } elseif {[dict size $inputs] == 1} {
            set net [lindex [dict values $inputs] 0]
        } else {
            break
        }
    }
    dict set clock_root_of_net $first $root
    return $root
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# serpentine chains per root
proc stitch_scan_chains {report} {
    global scan_chains_of_root sync_first_stage_pattern
    set domains {}
    foreach inst [scan_flops] {
        set root [clock_root [$inst findITerm CLK]]
        if {![dict exists $scan_chains_of_root $root]} {
            flow_error "scan flop [$inst getName] is clocked from '$root', which has no chain"
        }
        dict lappend domains $root $inst
    }

    set band [ord::microns_to_dbu 5.4]
    set channel [open $report w]
    dict for {root chains} $scan_chains_of_root {
        if {![dict exists $domains $root]} {
            flow_error "no scan flop on $root"
        }
        set keyed {}
        foreach inst [dict get $domains $root] {
            lassign [$inst getLocation] x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $inst]
        }
        set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
        set total [llength $ordered]
        set count [llength $chains]
        set start 0
        foreach chain $chains {
            set end [expr {($total * ([lsearch $chains $chain] + 1)) / $count}]
            set members [lrange $ordered $start [expr {$end - 1}]]
            set start $end
            # no synchronizer first stage at a chain end
            set last [llength $members]
            while {$last > 1 && [string match $sync_first_stage_pattern [[lindex $members [expr {$last - 1}]] getName]]} {
                incr last -1
            }
            if {$last < [llength $members]} {
                set members [concat [lrange $members 0 [expr {$last - 2}]] [lrange $members $last end] [lindex $members [expr {$last - 1}]]]
            }
            link_chain $chain $members
            puts $channel [format "chain %2d %-9s %6d flops  first %s  last %s" $chain $root [llength $members] \
                [[lindex $members 0] getName] [[lindex $members end] getName]]
        }
    }
    close $channel
}

# chain links and scan_out
proc link_chain {chain members} {
    set block [ord::get_db_block]
    set net [bterm_net "scan_in\[$chain\]"]
    foreach inst $members {
        connect_pin $inst SI $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
            connect_pin $inst QN $net
        }
    }

    # The port's old driver cone from the netlist (a tie cell, often with a buffer) is removed,
    # because it would still drive a net of the port's name.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_unloaded $old
    }
    $bterm connect $net
}

# dead cone removal
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}
