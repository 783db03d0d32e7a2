# hand-off timing model against the extracted block
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] netlist_ports.tcl]

# The block is timed in openroad and the model in sta, which name the message command differently.
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
} else {
    suppress_msg 1212
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Stop on anything that can't be read or found, so that no item passes by default.
proc give_up {message} {
    puts "FAIL $message"
    exit 2
}

# inputs
set corner [setting CORNER ""]
if {$corner ni {slow fast}} {
    give_up "corner '$corner' is neither slow nor fast"
}
set side [setting SIDE ""]
if {$side ni {block model}} {
    give_up "side '$side' is neither block nor model"
}
set work [setting WORK $build_dir/model-check]
set block_slacks $work/block_$corner.txt
set block_sdc $work/block_$corner.sdc
set netlist [setting NETLIST $build_dir/6_final.v]
sta::set_thread_count $thread_count
file mkdir $work

# port groups
set groups [dict create]
dict set groups "tlp inputs" {input tlp_*}
dict set groups "tlp outputs" {output tlp_*}
foreach lane {0 1 2 3} {
    dict set groups "rx_lane$lane" [list input rx_lane${lane}_data* rx_lane${lane}_valid]
    dict set groups "tx_lane$lane" [list output tx_lane${lane}_data* tx_lane${lane}_valid]
}
dict set groups "ring inputs" {input ring_in_*}
dict set groups "ring outputs" {output ring_out_*}
dict set groups "scan inputs" {input scan_in*}
dict set groups "scan outputs" {output scan_out*}

# ports of a group
proc group_ports {spec} {
    set ports {}
    foreach pattern [lrange $spec 1 end] {
        lappend ports {*}[get_ports -quiet -filter "direction == [lindex $spec 0]" $pattern]
    }
    return $ports
}

# worst path of a group, as {slack port} or empty
proc worst_path {spec ports delay} {
    set input [expr {[lindex $spec 0] eq "input"}]
    set found {}
    foreach path [find_timing_paths [expr {$input ? "-from" : "-to"}] $ports -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $found] || $slack < [lindex $found 0]} {
            set port [get_property $path [expr {$input ? "startpoint" : "endpoint"}]]
            set found [list $slack [get_full_name $port]]
        }
    }
    return $found
}

# CRPR credit of a port's worst path, in ps
# The model can't carry this credit, because a lane's data and its forwarded clock share most of
# the core_clk tree inside the block but are two separate arcs of the model.
proc reconvergence_credit {spec port delay slack} {
    sta::redirect_string_begin
    report_checks [expr {[lindex $spec 0] eq "input" ? "-from" : "-to"}] [get_ports $port] -path_delay $delay -format json
    set text [sta::redirect_string_end]
    if {![regexp {"crpr": ([-+0-9.eE]+)} $text -> crpr] || ![regexp {"slack": ([-+0-9.eE]+)} $text -> check]} {
        give_up "no reconvergence credit in the report of $port"
    }
    # Compare with a tolerance, because the JSON report gives four digits.
    if {abs($check * 1e12 - $slack) > max(0.05, 1e-3 * abs($slack))} {
        give_up "the report of $port shows another path (slack [expr {$check * 1e12}] ps, not $slack ps)"
    }
    return [expr {abs($crpr) * 1e12}]
}

# setup and hold slack of every group
proc group_slacks {} {
    global groups
    set slacks [dict create]
    dict for {group spec} $groups {
        set ports [group_ports $spec]
        if {![llength $ports]} {
            give_up "no port of $group ([lrange $spec 1 end])"
        }
        foreach {check delay} {setup max hold min} {
            dict set slacks "$group $check" [worst_path $spec $ports $delay]
        }
    }
    return $slacks
}

# block
# Both sides are compared without derates, because write_timing_model sets the SDC's derates
# aside while it writes the model.
if {$side eq "block"} {
    set database [setting TIMING_DB $build_dir/6_final.odb]
    set spef [setting SPEF $build_dir/6_final.spef]
    set sdc [file normalize [setting SDC $project_dir/constraints/tte_func.sdc]]
    foreach file [concat $database $spef $sdc [corner_libs $corner] $macro_libs] {
        if {![file readable $file]} {
            give_up "$file is missing"
        }
    }
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty $lib
    }
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    set here [pwd]
    cd $project_dir
    if {[catch {source $sdc} message]} {
        give_up "$sdc: $message"
    }
    cd $here
    set_propagated_clock [all_clocks]
    unset_timing_derate

    # Fold each reference pin's clock arrival into its port delay (added to an input's, taken
    # from an output's), because the model has no registers to refer a delay to. A late delay
    # takes the late arrival and an early delay the early one, as the timer pairs them.
    set raw $work/block_${corner}_raw.sdc
    write_sdc -no_timestamp $raw
    set channel [open $raw]
    set text [read $channel]
    close $channel
    set lines {}
    set folded 0
    foreach line [split $text \n] {
        # Drop current_design, because the model is read under a wrapper of another name.
        if {[string match "current_design *" $line]} {
            continue
        }
        if {[string first -reference_pin $line] < 0} {
            lappend lines $line
            continue
        }
        if {![regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
                $line -> command value before bound after pin ports]} {
            give_up "reference pin not understood in $raw: $line"
        }
        set arrival [get_property [get_pins $pin] arrival_${bound}_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e5} {
            give_up "no clock arrival at reference pin $pin"
        }
        set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        lappend lines [format "%s %.4f %s -%s %s%s" $command $value $before $bound $after $ports]
        incr folded
    }
    if {!$folded} {
        give_up "$raw has no port delay with a reference pin"
    }
    set channel [open $block_sdc.part w]
    puts -nonewline $channel [join $lines \n]
    close $channel


    # block slacks with their CRPR credit
    set channel [open $block_slacks.part w]
    puts $channel [list corner $corner]
    dict for {item found} [group_slacks] {
        if {[llength $found]} {
            lassign $found slack port
            set spec [dict get $groups [lrange $item 0 end-1]]
            lappend found [reconvergence_credit $spec $port [dict get {setup max hold min} [lindex $item end]] $slack]
        }
        puts $channel [list $item {*}$found]
    }
    close $channel
    file rename -force $block_sdc.part $block_sdc
    file rename -force $block_slacks.part $block_slacks
    puts "block slacks in $block_slacks, $folded port delays folded into $block_sdc"
    exit 0
}

# model
# A wrapper with the block's ports holds one instance of the model. The late model serves setup
# and the early one hold.
set model [setting MODEL $build_dir/views/tte_$corner.lib]
set early_model [setting EARLY_MODEL [file rootname $model]_early.lib]
foreach file [concat $model $early_model $block_slacks $block_sdc [corner_libs $corner]] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
set ports [netlist_ports $netlist $top]
if {![llength $ports]} {
    give_up "$netlist declares no ports of $top"
}
set wrapper $work/model_$corner.v
set channel [open $wrapper w]
puts $channel "module ${top}_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
    lassign $port name direction msb lsb
    puts $channel [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $channel "  $top model ([join [lmap port $ports {string cat . [lindex $port 0] ( [lindex $port 0] )}] {, }]);"
puts $channel "endmodule"
close $channel

# link and constrain the wrapper
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty -max $model
read_liberty -min $early_model
read_verilog $wrapper
link_design ${top}_wrapper
set unmatched [dict create {*}[port_bits $ports]]
set extra {}
foreach pin [get_pins -quiet model/*] {
    set name [string range [get_full_name $pin] [string length model/] end]
    if {[dict exists $unmatched $name]} {
        dict unset unmatched $name
    } elseif {$name ni {VDD VSS}} {
        lappend extra $name
    }
}
if {[dict size $unmatched] || [llength $extra]} {
    give_up "[dict size $unmatched] ports without a model pin [lrange [dict keys $unmatched] 0 3], [llength $extra] model pins without a port [lrange $extra 0 3]"
}
sta::redirect_string_begin
read_sdc $block_sdc
set messages [sta::redirect_string_end]
if {[regexp -line {^.*(Warning|Error).*$} $messages problem]} {
    give_up "$block_sdc: $problem"
}

# block slacks
set channel [open $block_slacks]
set block [dict create]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {$line_number == 1} {
        if {$line ne [list corner $corner]} {
            give_up "$block_slacks is not of corner $corner: $line"
        }
        continue
    }
    if {[catch {llength $line} count] || $count ni {1 4} || ($count == 4
            && !([string is double -strict [lindex $line 1]] && [string is double -strict [lindex $line 3]]))} {
        give_up "$block_slacks line $line_number not understood: $line"
    }
    dict set block [lindex $line 0] [lrange $line 1 end]
}
close $channel
if {![dict size $block]} {
    give_up "$block_slacks holds no slack"
}

# comparison
# The default tolerance is 6 ps, because write_timing_model loads an output through the driving
# cell's table alone, without the resistance of our wire to the pin (5.1 ps at 10 fF at SS). It
# also gives inputs an ideal edge where the block sees the driving cell's slew (up to 2.4 ps).
set tolerance [setting TOLERANCE 6]
set failures {}
puts "tte timing models [file tail $model] and [file tail $early_model] against the extracted block at [dict get {slow {SS 0.63 V 100 C} fast {FF 0.77 V 25 C}} $corner], tolerance $tolerance ps"
dict for {item found} [group_slacks] {
    if {![dict exists $block $item]} {
        lappend failures $item
        puts "FAIL $item has no block slack in $block_slacks"
        continue
    }
    set reference [dict get $block $item]
    if {![llength $found] || ![llength $reference]} {
        lappend failures $item
        puts [format "FAIL %-22s no path in the %s" $item [expr {[llength $found] ? "block" : "model"}]]
        continue
    }
    set model_slack [lindex $found 0]
    lassign $reference block_slack block_port credit
    set difference [expr {$model_slack - ($block_slack - $credit)}]
    set met [expr {abs($difference) <= $tolerance}]
    if {!$met} {
        lappend failures $item
    }
    puts [format "%s %-22s model %9.1f ps  block %9.1f ps less credit %5.1f ps  difference %6.1f ps  (%s)" \
        [expr {$met ? "pass" : "FAIL"}] $item $model_slack $block_slack $credit $difference $block_port]
}
if {[dict size $block] != [dict size $groups] * 2} {
    lappend failures "item count"
    puts "FAIL $block_slacks holds [dict size $block] items, not [expr {[dict size $groups] * 2}]"
}
if {[llength $failures]} {
    puts "model check at $corner: [llength $failures] failed"
    exit 1
}
puts "model check at $corner: every item within $tolerance ps"
