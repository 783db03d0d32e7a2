# utilization and threshold voltage mix of tte
source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set floorplan_db [setting FLOORPLAN_DB $build_dir/2_floorplan.odb]
set final_db [setting FINAL_DB $build_dir/6_final.odb]
set report [setting REPORT ""]
set rows {}
set failures {}

# report row, failures collected
proc row {name value target met} {
    global failures
    if {!$met} {
        lappend failures "$name $value against $target"
    }
    return [format "%-40s %12s %14s  %s" $name $value $target [expr {$met ? "pass" : "FAIL"}]]
}

# areas in um2
proc um2 {block master} {
    set dbu [$block getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc core_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set box [$block getCoreArea]
    return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# instance kind
proc kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
        return tap
    }
    if {[string match DECAP* $name]} {
        return decap
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
        return fill
    }
    return cell
}

# block of a database, or empty
proc load {file} {
    if {![file readable $file]} {
        return ""
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $file
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        return ""
    }
    return [$chip getBlock]
}

# starting utilization
# Count cells and macros only, as the floorplan does, because it adds taps and end caps after
# sizing the core.
set start_block [load $floorplan_db]
if {$start_block eq ""} {
    lappend failures "$floorplan_db can't be read"
    lappend rows [format "%-40s %12s %14s  FAIL" "utilization at the floorplan" - "53 +- 1 %"]
} else {
    set area [dict create cell 0.0 macro 0.0 tap 0.0 fill 0.0 decap 0.0]
    foreach inst [$start_block getInsts] {
        set master [$inst getMaster]
        dict set area [kind $master] [expr {[dict get $area [kind $master]] + [um2 $start_block $master]}]
    }
    set core [core_area $start_block]
    set start [expr {100 * ([dict get $area cell] + [dict get $area macro]) / $core}]
    lappend rows [row "utilization at the floorplan" [format "%.2f %%" $start] "53 +- 1 %" [expr {abs($start - 53) <= 1}]]
    lappend rows [format "    %.0f um2 cells, %.0f um2 macros, %.0f um2 taps in a %.0f um2 core (%.2f %% with taps)" \
        [dict get $area cell] [dict get $area macro] [dict get $area tap] $core \
        [expr {100 * ([dict get $area cell] + [dict get $area macro] + [dict get $area tap]) / $core}]]
}

# final utilization and threshold voltage mix
set final_block [load $final_db]
if {$final_block eq ""} {
    lappend failures "$final_db can't be read"
    lappend rows [format "%-40s %12s %14s  FAIL" "SLVT share of cells" - "<= 28 %"]
} else {
    set area [dict create cell 0.0 macro 0.0 tap 0.0 fill 0.0 decap 0.0]
    set count [dict create cell 0 macro 0 tap 0 fill 0 decap 0]
    set flavors [dict create LVT 0 RVT 0 SLVT 0]
    set unknown {}
    foreach inst [$final_block getInsts] {
        set master [$inst getMaster]
        set kind [kind $master]
        dict set area $kind [expr {[dict get $area $kind] + [um2 $final_block $master]}]
        dict incr count $kind
        if {$kind ne "cell"} continue
        switch -glob [$master getName] {
            *_SL {dict incr flavors SLVT}
            *_R {dict incr flavors RVT}
            *_L {dict incr flavors LVT}
            default {lappend unknown [$master getName]}
        }
    }
    set core [core_area $final_block]
    set used [expr {[dict get $area cell] + [dict get $area macro] + [dict get $area tap]}]
    lappend rows [format "%-40s %12s %14s" "utilization of [file rootname [file tail $final_db]]" [format "%.2f %%" [expr {100 * $used / $core}]] "none"]
    lappend rows [format "    cells, macros and taps over the core; %d fill and %d decap cells left out" \
        [dict get $count fill] [dict get $count decap]]
    set cells [dict get $count cell]
    if {[llength $unknown]} {
        lappend failures "cells of no known flavor: [lrange [lsort -unique $unknown] 0 9]"
    }
    if {$cells == 0} {
        lappend failures "$final_db holds no standard cell"
        lappend rows [format "%-40s %12s %14s  FAIL" "SLVT share of cells" - "<= 28 %"]
    } else {
        set share [expr {100.0 * [dict get $flavors SLVT] / $cells}]
        lappend rows [row "SLVT share of cells" [format "%.2f %%" $share] "<= 28 %" [expr {$share <= 28}]]
        lappend rows [format "    %d cells: %d SLVT, %d RVT, %d LVT; left out %d taps and end caps, %d fill, %d decap, %d macros" \
            $cells [dict get $flavors SLVT] [dict get $flavors RVT] [dict get $flavors LVT] \
            [dict get $count tap] [dict get $count fill] [dict get $count decap] [dict get $count macro]]
    }
}

# report
set text [list "tte utilization and cell mix" "floorplan [file tail $floorplan_db], final [file tail $final_db]" "" \
    [format "%-40s %12s %14s" figure measured target] {*}$rows ""]
foreach failure $failures {
    lappend text "FAIL $failure"
}
lappend text [expr {[llength $failures] ? "[llength $failures] failed" : "every figure met"}]
set text [join $text \n]
puts $text
if {$report ne ""} {
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel $text
    close $channel
    puts "report in $report"
}
exit [expr {[llength $failures] ? 1 : 0}]
