# Test of flow/route_markers.tcl: the report in route_markers/good.rpt reads as three markers
# with the expected sources and boxes, and each faulty report stops the reader with an error.
# tclsh tests/cases/route_markers_test.tcl   (from the repository root)
source flow/route_markers.tcl
set failed 0
proc expect {what got want} {
    if {$got ne $want} {
        puts "FAIL $what: got {$got}, want {$want}"
        incr ::failed
    }
}
set markers [read_route_markers tests/cases/route_markers/good.rpt]
expect "marker count" [llength $markers] 3
expect "first type" [dict get [lindex $markers 0] type] Short
expect "first sources" [dict get [lindex $markers 0] sources] \
    [list [list net {u_tags.g_tag\[146\].state\[2\]}] [list net _12345_]]
expect "second sources" [dict get [lindex $markers 1] sources] \
    [list [list iterm {u_order.u_completion.index\[0\]\[3\]$_DFF_P_/SI}] [list inst hold123] [list obstruction ""]]
expect "second box" [dict get [lindex $markers 1] box] {12.0000 7.5000 12.0360 7.5540}
expect "third layer" [dict get [lindex $markers 2] layer] M5
foreach fault {truncated unknown_source extra_line inverted_box bad_number} {
    if {[catch {read_route_markers tests/cases/route_markers/$fault.rpt} message]} {
        puts "faulty report $fault stopped the reader: $message"
    } else {
        puts "FAIL faulty report $fault was read as [llength $message] markers"
        incr failed
    }
}
if {$failed} {
    puts "route markers test: $failed failures"
    exit 1
}
puts "route markers test passed"
