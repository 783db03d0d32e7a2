# OpenROAD session setup for every stage
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $build_dir/reports

# kit views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# renamed macro Liberty for FF
# The macros' single typical view serves both corners. OpenSTA refuses a second library of the
# same name, so the fast corner reads a copy under its own name.
file mkdir $build_dir/kit
set fast_macro_libs {}
foreach lib $macro_libs {
    set name [file rootname [file tail $lib]]
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set copy $build_dir/kit/${name}_fast.lib
    set channel [open $copy w]
    puts -nonewline $channel [regsub "library *\\( *$name *\\)" $text "library (${name}_fast)"]
    close $channel
    lappend fast_macro_libs $copy
}

# corners
# TTE_CORNER selects one corner for the lane window and the hand-off views, because with both
# loaded a generated clock's latency mixes them.
set corners [expr {[info exists ::env(TTE_CORNER)] ? $::env(TTE_CORNER) : {slow fast}}]
define_corners {*}$corners
if {"slow" in $corners} {
    foreach lib [concat [corner_libs slow] $macro_libs] {
        read_liberty -corner slow $lib
    }
}
if {"fast" in $corners} {
    foreach lib [concat [corner_libs fast] $fast_macro_libs] {
        read_liberty -corner fast $lib
    }
}

# stage control
proc flow_error {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

proc timed {args} {
    set start [clock milliseconds]
    uplevel 1 $args
    puts [format "step %s took %.1f s" [lindex $args 0] [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc load_stage {name} {
    global build_dir dont_use
    read_db $build_dir/$name.odb
    set_dont_use $dont_use
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    puts "saved $build_dir/$name.odb"
}

proc set_parasitics {} {
    global platform_dir flow_dir
    source $flow_dir/rc.tcl
    estimate_parasitics -placement
}

# constraints
# Every object query in the SDC must match something. The stock commands only warn, and a
# misspelt name would drop its constraint without notice.
proc read_constraints {sdc} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::flow_raw_$command] eq ""} {
            rename ::$command ::flow_raw_$command
            proc ::$command {args} [string map [list COMMAND $command] {
                set found [::flow_raw_COMMAND {*}$args]
                if {![llength $found] && "-quiet" ni $args} {
                    flow_error "COMMAND $args matches nothing"
                }
                return $found
            }]
        }
    }
    read_sdc $sdc
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command {}
        rename ::flow_raw_$command ::$command
    }
}

# constraint check
# check_setup must find nothing except a forwarded clock's output port, which is no data endpoint,
# and an asynchronous input, which has a set_max_delay in place of a port delay. Multiple clocks on
# a register are left to the mode files, because the flow's SDC leaves the test muxes free.
proc check_constraints {report} {
    global asynchronous_inputs
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
    set text [sta::redirect_string_end]
    set problems {}
    set heading ""
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {![string match " *" $line]} {
            set heading $line
        } else {
            set name [string trim $line]
            set bounded [expr {[string match "*missing set_input_delay*" $heading] && [matches_any $name $asynchronous_inputs]}]
            if {$name ni $clock_ports && !$bounded} {
                lappend problems "$heading $name"
            }
        }
    }
    set channel [open $report w]
    puts $channel $text
    close $channel
    if {[llength $problems]} {
        puts [join [lrange $problems 0 20] "\n"]
        flow_error "check_setup found [llength $problems] problems, see $report"
    }
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# macros by master
proc macro_instances {{master_pattern fake*}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# supply connection check
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        flow_error "$open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# failing paths by unit and register
# A unit is the first two levels of the instance name, and a register drops its bit index.
proc path_unit {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "port"
    }
    set levels [split [regsub -all {\[[0-9]+\]} [lindex [split $name /] 0] ""] .]
    if {[llength $levels] == 1} {
        return "top"
    }
    return [join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .]
}

proc path_register {pin} {
    set name [lindex [split [get_full_name $pin] /] 0]
    return [regsub -all {\[[0-9]+\]|\$_[A-Z0-9_]+$} $name ""]
}

proc report_path_units {file count} {
    set channel [open $file w]
    foreach group {core_clk ring_clk rx_lclk0 rx_lclk1 rx_lclk2 rx_lclk3} {
        set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
            -sort_by_slack -slack_max 0 -path_group [list $group]]
        if {![llength $paths]} continue
        set pairs {}
        set starts {}
        foreach path $paths {
            set slack [get_property $path slack]
            set pair "[path_unit [get_property $path startpoint]] -> [path_unit [get_property $path endpoint]]"
            set start [path_register [get_property $path startpoint]]
            foreach {table key} [list pairs $pair starts $start] {
                set entry [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : {0 0.0}}]
                dict set $table $key [list [expr {[lindex $entry 0] + 1}] [expr {min([lindex $entry 1], $slack)}]]
            }
        }
        puts $channel "$group: [llength $paths] worst failing endpoints"
        foreach {title table} {"start unit -> end unit" pairs "start register" starts} {
            puts $channel [format "  %6s %9s  %s" paths worst $title]
            set rows {}
            dict for {key entry} [set $table] {
                lappend rows [list $key {*}$entry]
            }
            foreach row [lsort -integer -decreasing -index 1 [lsort -real -index 2 $rows]] {
                lassign $row key number worst
                puts $channel [format "  %6d %9.1f  %s" $number $worst $key]
            }
        }
        puts $channel ""
    }
    close $channel
}

# slack by path group
proc report_place_timing {file} {
    set channel [open $file w]
    set groups [concat [lmap clock [all_clocks] {get_name $clock}] {asynchronous {path delay}}]
    foreach group $groups {
        # A search frees the paths of the one before, so each slack is read at once.
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -group_path_count 1 -path_group [list $group]]
            lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
        }
        lassign $slacks setup hold
        puts $channel [format "%-24s setup %9s ps  hold %9s ps" $group $setup $hold]
    }
    close $channel
    foreach group $groups {
        report_checks -path_delay max -group_path_count 1 -path_group [list $group] -fields {slew cap fanout} -digits 1 >> $file
    }
}
