# Port declarations of a module in a written netlist: {name direction msb lsb}, msb and lsb empty
# for a single bit. Only the header is read, so a 150,000-cell netlist takes no time. An empty
# answer means that the module or its declarations were not found.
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

# The bit names of those ports, each with its direction: {name direction ...}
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
