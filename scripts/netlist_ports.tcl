# ports of a module in a written netlist

# Each port is {name direction msb lsb}, with msb and lsb empty for a single bit. Reading stops
# after the module header, to avoid scanning a netlist of 150,000 cells. An empty list means that
# the module or its declarations were not found.
proc netlist_ports {file module} {
    if {![file readable $file]} {
        return {}
    }
    set channel [open $file]
    set ports {}
    set in_module 0
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {!$in_module} {
            set in_module [regexp "^module\\s+$module\\s*\\(" $line]
            continue
        }
        if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;$} $line -> direction msb lsb name]} {
            lappend ports [list $name $direction $msb $lsb]
        } elseif {[llength $ports] && ![regexp {^(//.*)?$} $line]} {
            break
        }
    }
    close $channel
    return $ports
}

# bit names and directions, as {name direction ...}
proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb eq ""} {
            lappend bits $name $direction
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend bits "$name\[$bit\]" $direction
        }
    }
    return $bits
}
