# lane timing at the pins, one corner per run
source [file join [file dirname [info script]] clock_figures_session.tcl]

# Fields of one path in ps (the JSON gives seconds). A path with any field missing counts as missing.
proc check_fields {arguments fields} {
    sta::redirect_string_begin
    report_checks {*}$arguments -format json
    set text [sta::redirect_string_end]
    set values {}
    foreach field $fields {
        if {![regexp "\"$field\": (\"\[^\"\]*\"|\[-+0-9.eE\]+)" $text -> value]} {
            return {}
        }
        set value [string trim $value \"]
        if {[string is double -strict $value] && $field ne "multi_cycle_path"} {
            set value [expr {$value * 1e12}]
        }
        dict set values $field $value
    }
    return $values
}

# the 33 data and valid ports of a lane
proc lane_ports {pattern lane} {
    set ports [get_ports -quiet [string map [list N $lane] "${pattern}N_data* ${pattern}N_valid"]]
    if {[llength $ports] != 33} {
        give_up "[string map [list N $lane] ${pattern}N] has [llength $ports] data and valid ports, not 33"
    }
    return [lsort -dictionary [lmap port $ports {get_full_name $port}]]
}

# clock arrival at a port, or empty
proc port_clock_arrival {name side} {
    set value [get_property [sta::get_port_pin [get_ports $name]] arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e5} {
        return ""
    }
    return $value
}

proc clean {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set corner_name [dict get {slow SS fast FF} $corner]
set transmit_fields {target_clock multi_cycle_path data_arrival_time crpr slack}
set receive_fields {target_clock slack}
set summary {}
set details {}

# transmit lanes
# An offset is the data's arrival at its pin less the clock's, with the CRPR credit for their
# shared core_clk tree taken off. That is what the far end sees between the two pins.
foreach lane {0 1 2 3} {
    set clock tx_lclk$lane
    set clock_early [port_clock_arrival $clock min]
    set clock_late [port_clock_arrival $clock max]
    if {$clock_early eq "" || $clock_late eq ""} {
        lappend failures "$clock has no clock arrival at its pin"
    }
    set rows {}
    set early_offsets {}
    set late_offsets {}
    set hold_slacks {}
    set setup_slacks {}
    foreach name [lane_ports tx_lane $lane] {
        set late [check_fields [list -to [get_ports $name] -path_delay max] $transmit_fields]
        set early [check_fields [list -to [get_ports $name] -path_delay min] $transmit_fields]
        set problem ""
        if {![dict size $late] || ![dict size $early]} {
            set problem "no setup or hold check"
        } elseif {[dict get $late target_clock] ne $clock || [dict get $early target_clock] ne $clock} {
            set problem "timed against [dict get $late target_clock], not $clock"
        } elseif {[dict get $late multi_cycle_path] != 0 || [dict get $early multi_cycle_path] != -1} {
            set problem "not timed on the launching edge"
        } elseif {$clock_early eq "" || $clock_late eq ""} {
            set problem "no clock arrival"
        }
        if {$problem ne ""} {
            lappend failures "$name $problem"
            lappend rows [format "  %-22s %s" $name $problem]
            continue
        }
        set late_offset [expr {[dict get $late data_arrival_time] - $clock_early - [dict get $late crpr]}]
        set early_offset [expr {[dict get $early data_arrival_time] - $clock_late - [dict get $early crpr]}]

        # the same offsets for rising and for falling data alone
        set edge_offsets {}
        foreach edge {rise fall} {
            set edge_late [check_fields [list -${edge}_to [get_ports $name] -path_delay max] $transmit_fields]
            set edge_early [check_fields [list -${edge}_to [get_ports $name] -path_delay min] $transmit_fields]
            if {![dict size $edge_late] || ![dict size $edge_early]} {
                set problem "no $edge setup or hold check"
                break
            }
            lappend edge_offsets [expr {[dict get $edge_early data_arrival_time] - $clock_late - [dict get $edge_early crpr]}]
            lappend edge_offsets [expr {[dict get $edge_late data_arrival_time] - $clock_early - [dict get $edge_late crpr]}]
        }
        if {$problem ne ""} {
            lappend failures "$name $problem"
            lappend rows [format "  %-22s %s" $name $problem]
            continue
        }

        lappend late_offsets $late_offset
        lappend early_offsets $early_offset
        lappend setup_slacks [dict get $late slack]
        lappend hold_slacks [dict get $early slack]
        lappend rows [format "  %-22s %9.1f %9.1f %9.1f %9.1f %11.1f %11.1f %11.1f %11.1f" $name $early_offset $late_offset \
            [dict get $early slack] [dict get $late slack] {*}$edge_offsets]
    }
    set worst_hold [expr {[llength $hold_slacks] ? [tcl::mathfunc::min {*}$hold_slacks] : ""}]
    set worst_setup [expr {[llength $setup_slacks] ? [tcl::mathfunc::min {*}$setup_slacks] : ""}]
    set earliest [expr {[llength $early_offsets] ? [tcl::mathfunc::min {*}$early_offsets] : ""}]
    set latest [expr {[llength $late_offsets] ? [tcl::mathfunc::max {*}$late_offsets] : ""}]
    set met [expr {[llength $setup_slacks] == 33 && $worst_hold >= 0 && $worst_setup >= 0}]
    if {!$met && [llength $setup_slacks] == 33} {
        lappend failures [format "tx lane %d outside the window (hold slack %.1f ps, setup slack %.1f ps)" $lane $worst_hold $worst_setup]
    }
    lappend summary [format "  tx %d  %9s %9s %9s %9s %9s  %s" $lane [clean $earliest] [clean $latest] \
        [clean [expr {$earliest eq "" ? "" : $latest - $earliest}]] [clean $worst_hold] [clean $worst_setup] [expr {$met ? "pass" : "FAIL"}]]
    lappend details "transmit lane $lane at $corner_name, against $clock (pin arrival [clean $clock_early] to [clean $clock_late] ps)"
    lappend details [format "  %-22s %9s %9s %9s %9s %11s %11s %11s %11s" pin early late hold setup \
        early_rise late_rise early_fall late_fall]
    lappend details {*}$rows ""
}

# receive lanes
# The SDC's input delays put data and valid 100 to 450 ps after rising rx_lclk. A pin still
# captures data that changes from 100 ps less its hold slack to 450 ps plus its setup slack.
foreach lane {0 1 2 3} {
    set clock rx_lclk$lane
    set rows {}
    set hold_slacks {}
    set setup_slacks {}
    set opens {}
    set closes {}
    foreach name [lane_ports rx_lane $lane] {
        set late [check_fields [list -from [get_ports $name] -path_delay max] $receive_fields]
        set early [check_fields [list -from [get_ports $name] -path_delay min] $receive_fields]
        set problem ""
        if {![dict size $late] || ![dict size $early]} {
            set problem "no setup or hold check"
        } elseif {[dict get $late target_clock] ne $clock || [dict get $early target_clock] ne $clock} {
            set problem "captured by [dict get $late target_clock], not $clock"
        }
        if {$problem ne ""} {
            lappend failures "$name $problem"
            lappend rows [format "  %-22s %s" $name $problem]
            continue
        }
        set hold [dict get $early slack]
        set setup [dict get $late slack]
        lappend hold_slacks $hold
        lappend setup_slacks $setup
        lappend opens [expr {100 - $hold}]
        lappend closes [expr {450 + $setup}]
        lappend rows [format "  %-22s %9.1f %9.1f %9.1f %9.1f" $name $hold $setup [expr {100 - $hold}] [expr {450 + $setup}]]
    }
    set worst_hold [expr {[llength $hold_slacks] ? [tcl::mathfunc::min {*}$hold_slacks] : ""}]
    set worst_setup [expr {[llength $setup_slacks] ? [tcl::mathfunc::min {*}$setup_slacks] : ""}]
    set met [expr {[llength $setup_slacks] == 33 && $worst_hold >= 0 && $worst_setup >= 0}]
    if {!$met && [llength $setup_slacks] == 33} {
        lappend failures [format "rx lane %d capture fails (hold slack %.1f ps, setup slack %.1f ps)" $lane $worst_hold $worst_setup]
    }
    set window_open [expr {[llength $opens] ? [tcl::mathfunc::max {*}$opens] : ""}]
    set window_close [expr {[llength $closes] ? [tcl::mathfunc::min {*}$closes] : ""}]
    lappend summary [format "  rx %d  %9s %9s %9s %9s %9s  %s" $lane [clean $window_open] [clean $window_close] \
        [clean [expr {$window_open eq "" ? "" : $window_close - $window_open}]] [clean $worst_hold] [clean $worst_setup] [expr {$met ? "pass" : "FAIL"}]]
    lappend details "receive lane $lane at $corner_name, captured by $clock"
    lappend details [format "  %-22s %9s %9s %9s %9s" pin hold setup "from" "to"]
    lappend details {*}$rows ""
}

# report
set explanation {
Transmit: early and late are the offsets of data and valid from tx_lclk at the pins (ps, data
minus clock, earliest and latest over the lane's pins). The window is +-25 ps less the SDC's
same-edge uncertainty, and a lane passes when every pin's hold and setup slack is positive.
A pin's early_rise to late_fall columns give its offsets for rising and for falling data alone.
Receive: hold and setup are the capture slacks of the lane's inputs. From and to bound when data
may change after rising rx_lclk at the pins and still be captured on the next edge; the
specification's 100 to 450 ps must lie inside. Span is late less early, or to less from.
}
set heading [format "  %-5s %9s %9s %9s %9s %9s" lane "early|from" "late|to" span hold setup]
finish "tte lane report at $corner_name" [list [string trim $explanation] "" $heading {*}$summary "" {*}$details]
