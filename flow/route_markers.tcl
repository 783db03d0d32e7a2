# Reader of the detailed router's marker report

# A marker in the report of detailed_route -output_drc reads:
#   violation type: <rule>
#   <tab>srcs: net:<name> iterm:<inst>/<pin> inst:<name> bterm:<name> obstruction:
#   <tab>comment: <text>                      (optional)
#   <tab>bbox = (<x1>, <y1>) - (<x2>, <y2>) on Layer <layer>
# Each becomes a dict of type, sources, box (in microns) and layer. A line outside this grammar,
# a source of another kind or an inverted box is an error, so that a changed report format is
# not read as no markers.
proc read_route_markers {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set number {-?[0-9]+(?:\.[0-9]+)?}
    set markers {}
    set count [llength $lines]
    set i 0
    while {$i < $count} {
        set line [lindex $lines $i]
        if {[string trim $line] eq ""} {
            incr i
            continue
        }
        if {![regexp {^\s*violation type: (\S.*)$} $line -> type]} {
            error "route markers: line [expr {$i + 1}] of $path is not a violation type: $line"
        }
        incr i
        set line [lindex $lines $i]
        if {![regexp {^\s+srcs:(.*)$} $line -> text]} {
            error "route markers: line [expr {$i + 1}] of $path has no sources: $line"
        }
        set sources {}
        foreach token [split [string trim $text] " "] {
            if {$token eq ""} continue
            if {$token eq "obstruction:"} {
                lappend sources [list obstruction ""]
            } elseif {[regexp {^(net|iterm|inst|bterm):(.+)$} $token -> kind name]} {
                lappend sources [list $kind $name]
            } else {
                error "route markers: line [expr {$i + 1}] of $path has a source of unknown kind: $token"
            }
        }
        incr i
        set line [lindex $lines $i]
        if {[regexp {^\s+comment: } $line]} {
            incr i
            set line [lindex $lines $i]
        }
        if {![regexp "^\\s+bbox = \\(\\s*($number),\\s*($number)\\s*\\) - \\(\\s*($number),\\s*($number)\\s*\\) on Layer (\\S+)\\s*\$" \
                  $line -> x1 y1 x2 y2 layer]} {
            error "route markers: line [expr {$i + 1}] of $path has no box: $line"
        }
        if {$x2 < $x1 || $y2 < $y1} {
            error "route markers: line [expr {$i + 1}] of $path has an inverted box: $line"
        }
        incr i
        lappend markers [dict create type $type sources $sources box [list $x1 $y1 $x2 $y2] layer $layer]
    }
    return $markers
}
