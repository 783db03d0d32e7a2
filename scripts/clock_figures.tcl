# clock tree figures of tte
source [file join [file dirname [info script]] clock_figures_session.tcl]

# Stop unless core_clk reads 909, because every figure below assumes the SDC's ps.
set core_period [get_property [get_clocks -quiet core_clk] period]
if {$core_period eq "" || abs($core_period - 909) > 0.5} {
    give_up "core_clk period reads '$core_period', not 909 ps"
}

# late rising arrival at a pin, or empty
proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e5} {
        return ""
    }
    return $value
}

# latest arrival per clock pin, as {pin ps instance}
proc sink_arrivals {clock} {
    global failures sink_owner
    if {[get_clocks -quiet $clock] eq ""} {
        give_up "clock $clock is not defined by the SDC"
    }
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
        lappend failures "$clock reaches no register"
        return {}
    }
    set arrivals {}
    set unreached 0
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[info exists sink_owner($name)]} {
            lappend failures "$name is clocked by both $sink_owner($name) and $clock"
        }
        set sink_owner($name) $clock
        set arrival [late_arrival $pin]
        if {$arrival eq ""} {
            incr unreached
            continue
        }
        lappend arrivals [list $name $arrival [get_full_name [$pin instance]]]
    }
    if {$unreached} {
        lappend failures "$clock has no rising arrival at $unreached of its [llength $pins] clock pins"
    }
    return [lsort -real -index 1 $arrivals]
}

# insertion delay and skew rows
proc tree_rows {clock arrivals insertion_limit skew_limit} {
    if {![llength $arrivals]} {
        return [list [figure "$clock insertion delay" "" $insertion_limit] [figure "$clock skew" "" $skew_limit]]
    }
    lassign [lindex $arrivals 0] early_pin early
    lassign [lindex $arrivals end] late_pin late
    return [list \
        [figure "$clock insertion delay" $late $insertion_limit] \
        [figure "$clock skew" [expr {$late - $early}] $skew_limit] \
        [format "    %d clock pins, earliest %.1f ps at %s, latest at %s" [llength $arrivals] $early $early_pin $late_pin]]
}

# core_clk over its registers and macros
set rows {}
set core_arrivals [sink_arrivals core_clk]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [string map {\\ {}} [$inst getName]]
    }
}
set clocked_macros {}
foreach entry $core_arrivals {
    if {[lindex $entry 2] in $macros} {
        lappend clocked_macros [lindex $entry 2]
    }
}
set unclocked [lmap name $macros {expr {$name in $clocked_macros ? [continue] : $name}}]
if {![llength $macros] || [llength $unclocked]} {
    lappend failures "macros without a core_clk arrival: [expr {[llength $macros] ? $unclocked : {no macro found}}]"
}
lappend rows {*}[tree_rows core_clk $core_arrivals 350 80]
lappend rows [format "    %d of them macro clock pins" [llength $clocked_macros]]
lappend rows ""

# forwarded lane clocks
set lane_arrivals {}
foreach lane {0 1 2 3} {
    set port [get_ports -quiet tx_lclk$lane]
    if {$port eq ""} {
        give_up "port tx_lclk$lane is missing"
    }
    set arrival [late_arrival [sta::get_port_pin $port]]
    lappend rows [figure "core_clk port to tx_lclk$lane pin" $arrival 480]
    if {$arrival ne ""} {
        lappend lane_arrivals $arrival
    }
}
if {[llength $lane_arrivals] == 4} {
    set spread [expr {[tcl::mathfunc::max {*}$lane_arrivals] - [tcl::mathfunc::min {*}$lane_arrivals]}]
    lappend rows [figure "tx_lclk0-3 spread at the pins" $spread 60]
} else {
    lappend rows [figure "tx_lclk0-3 spread at the pins" "" 60]
}
lappend rows ""

# receive lane clocks
foreach lane {0 1 2 3} {
    lappend rows {*}[tree_rows rx_lclk$lane [sink_arrivals rx_lclk$lane] 150 25]
}

# report
set heading [format "%-44s %10s %10s" figure measured target]
finish "tte clock tree figures" [list "Insertion delay is the latest arrival of the rising edge at a clock pin, from the clock's port, with the SDC's derates. Skew is the latest less the earliest of those arrivals." "" $heading {*}$rows]
