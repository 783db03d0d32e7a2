# Faulty copies of a late and an early timing model of tte: the setup arcs of receive lane 2
# 40 ps later, and the early output arcs of transmit lane 1 30 ps earlier.
# tclsh model_check_faults.tcl LATE EARLY FAULTY_LATE FAULTY_EARLY
lassign $argv late early faulty_late faulty_early
if {$faulty_early eq ""} {
    puts "usage: tclsh model_check_faults.tcl LATE EARLY FAULTY_LATE FAULTY_EARLY"
    exit 2
}

# Shifts the values of the named tables in the timing groups of the named type, on matching pins.
proc shift {source target pin_pattern types tables offset} {
    set channel [open $source]
    set lines [split [read $channel] \n]
    close $channel
    set pin ""
    set type ""
    set table ""
    set changed 0
    set output {}
    foreach line $lines {
        regexp {^    pin\("([^"]+)"\)} $line -> pin
        regexp {^        timing_type : ([a-z_]+);} $line -> type
        regexp {^        ([a-z_]+)\(} $line -> table
        if {[string match $pin_pattern $pin] && $type in $types && $table in $tables
                && [regexp {^(          values\(")([^"]*)("\);)$} $line -> before values after]} {
            set line $before[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $offset}]}] ,]$after
            incr changed
        }
        lappend output $line
    }
    if {!$changed} {
        puts "no $tables of $types arcs on $pin_pattern in $source"
        exit 1
    }
    set channel [open $target w]
    puts -nonewline $channel [join $output \n]
    close $channel
    puts "$target: $changed tables of $pin_pattern shifted by $offset ps"
}

shift $late $faulty_late rx_lane2_* setup_rising {rise_constraint fall_constraint} 40
shift $early $faulty_early tx_lane1_* {rising_edge falling_edge} {cell_rise cell_fall} -30
