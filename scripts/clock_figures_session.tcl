# one-corner timing session for the clock and lane reports
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [expr {min($thread_count, 4)}]
suppress_message STA 1212

set failures {}

# Stop on anything that can't be read or found, so that no figure is ever a default.
proc give_up {message} {
    puts "FAIL $message"
    exit 2
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# inputs
set corner [setting CORNER slow]
if {$corner ni {slow fast}} {
    give_up "corner '$corner' is neither slow nor fast"
}
set database [setting TIMING_DB $build_dir/6_final.odb]
set sdc [file normalize [setting SDC $project_dir/constraints/tte_func.sdc]]
set parasitics [setting PARASITICS spef]
set spef [setting SPEF $build_dir/6_final.spef]
set report [setting REPORT ""]
if {$report eq ""} {
    give_up "REPORT names no file"
}
if {$parasitics ni {spef estimate}} {
    give_up "PARASITICS is '$parasitics', not spef or estimate"
}
foreach file [concat $database $sdc [expr {$parasitics eq "spef" ? $spef : {}}]] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

# kit views of the one corner
# The macros have a typical view only, which serves both corners.
foreach lib [concat [corner_libs $corner] $macro_libs] {
    if {![file readable $lib]} {
        give_up "$lib is missing"
    }
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$database holds no block"
}
set tree_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]]

# parasitics
# Stop unless the SPEF covers every driven net, because an open net would be timed as a bare pin.
# Tree dummy loads and unused gate outputs drive no net and need no entry.
proc read_parasitics {} {
    global parasitics spef platform_dir flow_dir
    if {$parasitics eq "estimate"} {
        source [file join $flow_dir rc.tcl]
        estimate_parasitics -placement
        return
    }
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set names {}
    set listed {}
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
            lappend listed $count
        } elseif {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    if {[llength $listed] != 2 || [llength $names] != [tcl::mathop::+ {*}$listed]} {
        give_up "parasitic annotation report not understood: [string range $text 0 200]"
    }
    set open {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            # get_nets -of_objects takes no port (STA-0100), so the net is found by the port's name.
            set net [get_nets -quiet $name]
        } else {
            lappend open $name
            continue
        }
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            lappend open $name
        }
    }
    if {[llength $open]} {
        give_up "$spef leaves [llength $open] driven nets unannotated, at [lrange $open 0 4]"
    }
}
read_parasitics

# constraints
# Read the parasitics again after the SDC. Port budgets take the registers' mean clock arrival
# once a tree is built, and a load set after that is timed wrongly until then.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set here [pwd]
cd $project_dir
if {[catch {source $sdc} message]} {
    give_up "$sdc: $message"
}
cd $here
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
read_parasitics
set parasitics_note [expr {$parasitics eq "spef" ? "extracted, $spef" : "estimated at placement (no SPEF read)"}]
set source_note "[file tail $database], corner $corner ([dict get {slow {SS 0.63 V 100 C} fast {FF 0.77 V 25 C}} $corner]), parasitics $parasitics_note"
if {!$tree_buffers} {
    append source_note ", no clock tree buffers yet"
}

# report rows and output
proc figure {name value limit {compare le} {unit ps}} {
    global failures
    if {$value eq ""} {
        lappend failures "$name has no value"
        return [format "%-44s %10s %10s %s  FAIL" $name - $limit $unit]
    }
    set met [expr {$compare eq "le" ? $value <= $limit : $value >= $limit}]
    if {!$met} {
        lappend failures "$name [format %.1f $value] $unit against [expr {$compare eq "le" ? "at most" : "at least"}] $limit"
    }
    return [format "%-44s %10.1f %10s %s  %s" $name $value "[expr {$compare eq "le" ? "<=" : ">="}] $limit" $unit [expr {$met ? "pass" : "FAIL"}]]
}

proc finish {title lines} {
    global report failures source_note
    set text [list $title $source_note "" {*}$lines ""]
    foreach failure $failures {
        lappend text "FAIL $failure"
    }
    lappend text [expr {[llength $failures] ? "[llength $failures] failed" : "every figure met"}]
    set text [join $text \n]
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel $text
    close $channel
    puts $text
    puts "report in $report"
    exit [expr {[llength $failures] ? 1 : 0}]
}
