# Timing models of the routed tte
source [file join [file dirname [info script]] setup.tcl]
load_stage 6_final
set corner $::env(TTE_CORNER)

# constraints
# tte_views makes the SDC leave out its driving cells, which write_timing_model would count into
# every arc (about 25 ps on each clock port). The top level puts its own drivers on our pins.
set ::tte_views 1
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte_func.sdc
set_propagated_clock [all_clocks]
# The derates are removed, because write_timing_model sets them aside while it writes and the
# early arrivals below must be taken on the same terms.
unset_timing_derate

# The forwarded clocks are deleted, so that the model times tx_lclk0-3 from core_clk. Kept, each
# would be written as an arc from its own pin, which the top level cannot use.
delete_generated_clock [get_clocks tx_lclk*]

# The outputs are unloaded before the SPEF is read. Reduced parasitics keep the load set when
# they were first used, and write_timing_model adds its load tables on top, which counted the
# SDC's 10 fF twice (24 ps on tlp_in_ready at SS).
set_load 0 [all_outputs]
read_spef $build_dir/6_final.spef

# model as written
# The late model is the make target, so it is written last, once every edit has been made.
file mkdir $build_dir/views
set written_model $build_dir/views/written_$corner.lib
write_timing_model -library_name tte_$corner $written_model

# early arrivals
# The early model moves the late tables to each output's earliest arrival, because
# write_timing_model gives the latest arrival only, which would hide hold at the top level.
set offsets [dict create]
foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach transition {rise fall} {
        set late [get_property $pin arrival_max_$transition]
        set early [get_property $pin arrival_min_$transition]
        if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e5 && abs($early) < 1e5} {
            dict set offsets [get_full_name $port] $transition [expr {$early - $late}]
        }
    }
}

# SRAM paths
# The macros have a typical view only, so a port arc through one would be an estimate.
set macros [get_cells -filter "ref_name =~ fake*" *]
set macro_ports {}
foreach path [find_timing_paths -from [all_inputs] -to [get_pins -of_objects $macros -filter "direction == input"] \
        -path_delay min_max -group_path_count 10000] {
    lappend macro_ports [get_full_name [get_property $path startpoint]]
}
foreach path [find_timing_paths -through [get_pins -of_objects $macros -filter "direction == output"] -to [all_outputs] \
        -path_delay min_max -group_path_count 10000] {
    lappend macro_ports [get_full_name [get_property $path endpoint]]
}
set macro_ports [lsort -unique $macro_ports]
set corner_name [dict get {slow "SS 0.63 V 100 C" fast "FF 0.77 V 25 C"} $corner]
set note "tte at $corner_name from the routed and extracted layout, functional mode, without OCV derates."
if {[llength $macro_ports]} {
    append note " The arcs of [join $macro_ports {, }] pass through SRAM macros, which have a typical view only, and are estimates."
} else {
    append note " No port arc passes through an SRAM macro, whose view is typical only."
}

# Liberty edits
# The supplies, written as plain inputs, become supply pins. A forwarded clock is written as one
# arc from each edge of core_clk, each with a dummy delay for the transition that never occurs, so
# the two are merged into one positive unate arc.
proc table_lines {group name} {
    set start [lsearch -regexp $group "^        $name\\("]
    if {$start < 0} {
        flow_error "model timing group without $name"
    }
    set end [lsearch -start $start -exact $group "        \}"]
    return [lrange $group $start $end]
}

proc edit_model {source target library note offsets} {
    set channel [open $source]
    set lines [split [read $channel] \n]
    close $channel
    set output {}
    set pin ""
    set groups {}
    set group {}
    foreach line $lines {
        if {$pin eq ""} {
            if {[regexp {^library \(} $line]} {
                set line "library ($library) \{"
            } elseif {[regexp {^  comment +:} $line]} {
                set line "  comment : \"$note\";"
            } elseif {[regexp {^  nom_voltage +: ([0-9.]+);} $line -> voltage]} {
                lappend output $line "  voltage_map (VDD, $voltage);" "  voltage_map (VSS, 0.0);"
                continue
            } elseif {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
                set header [list $line]
                set groups {}
                continue
            }
            lappend output $line
            continue
        }
        if {[llength $group] || $line eq "      timing() \{"} {
            lappend group $line
            if {$line eq "      \}"} {
                lappend groups $group
                set group {}
            }
            continue
        }
        if {$line ne "    \}"} {
            lappend header $line
            continue
        }

        # pin end
        if {$pin in {VDD VSS}} {
            lappend output "    pg_pin(\"$pin\") \{" "      voltage_name : $pin;" \
                "      pg_type : [dict get {VDD primary_power VSS primary_ground} $pin];" "    \}"
            set pin ""
            continue
        }
        set types [lmap timing $groups {lindex [regexp -inline {timing_type : ([a-z_]+);} [join $timing \n]] 1}]
        if {[lsort $types] eq {falling_edge rising_edge}} {
            set rising [lindex $groups [lsearch $types rising_edge]]
            set falling [lindex $groups [lsearch $types falling_edge]]
            set merged [list "      timing() \{" [lsearch -inline -regexp $rising related_pin] \
                "        timing_sense : positive_unate;" "        timing_type : combinational;"]
            foreach {timing table} [list $rising cell_rise $rising rise_transition $falling cell_fall $falling fall_transition] {
                lappend merged {*}[table_lines $timing $table]
            }
            set groups [list [lappend merged "      \}"]]
            set types combinational
        }
        set clocked [expr {[llength [lsearch -all -regexp $types {^(rising_edge|falling_edge|combinational)$}]] > 0}]
        if {$clocked && [dict size $offsets] && ![dict exists $offsets $pin]} {
            flow_error "$pin has clocked arcs but no early arrival"
        }
        lappend output {*}$header
        foreach timing $groups {
            set table ""
            foreach entry $timing {
                regexp {^        ([a-z_]+)\(} $entry -> table
                if {$clocked && [dict exists $offsets $pin] && $table in {cell_rise cell_fall}
                        && [regexp {^(          values\(")([^"]*)("\);)$} $entry -> before values after]} {
                    set offset [dict get $offsets $pin [dict get {cell_rise rise cell_fall fall} $table]]
                    set entry $before[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $offset}]}] ,]$after
                }
                lappend output $entry
            }
        }
        lappend output $line
        set pin ""
    }
    set channel [open $target w]
    puts -nonewline $channel [join $output \n]
    close $channel
}

edit_model $written_model $build_dir/views/tte_${corner}_early.lib tte_${corner}_early "$note Early delays, for hold." $offsets
edit_model $written_model $build_dir/views/tte_$corner.lib tte_$corner "$note Late delays." {}
file delete $written_model
puts $note
