# Faulty copy of the tte abstract: tlp_in_data[0] 5 um inside the north edge, VDD on M6 and no
# M3 obstruction.
# tclsh lef_check_faults.tcl LEF FAULTY_LEF
lassign $argv source target
if {$target eq ""} {
    puts "usage: tclsh lef_check_faults.tcl LEF FAULTY_LEF"
    exit 2
}
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set output {}
set section ""
set layer ""
set changed [dict create pin 0 supply 0 obstruction 0]
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> section] || [regexp {^  (OBS)} $line -> section]} {
        set layer ""
    }
    regexp {^\s+LAYER (\S+) ;} $line -> layer
    if {$section eq "tlp_in_data\[0\]" && [regexp {^(\s+RECT)\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> head x1 y1 x2 y2]} {
        set line [format "%s %s %.3f %s %.3f ;" $head $x1 [expr {$y1 - 5}] $x2 [expr {$y2 - 5}]]
        dict incr changed pin
    } elseif {$section eq "VDD" && [regexp {^(\s+LAYER) M7 ;$} $line -> head]} {
        set line "$head M6 ;"
        dict incr changed supply
    } elseif {$section eq "OBS" && $layer eq "M3"} {
        dict incr changed obstruction
        continue
    }
    lappend output $line
}
dict for {fault count} $changed {
    if {!$count} {
        puts "no $fault fault could be made in $source"
        exit 1
    }
}
set channel [open $target w]
puts -nonewline $channel [join $output \n]
close $channel
puts "$target: [join [lmap {fault count} $changed {string cat $fault " " $count}] {, }] lines changed"
