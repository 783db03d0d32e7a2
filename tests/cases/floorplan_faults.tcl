# A placed tte with three faults that check_floorplan must report: a bank turned away from its
# channel, a PCIe pin moved to the south edge and a scan chain cut in the middle
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/3_2_legalized.odb"}]
set block [ord::get_db_block]

# bank turned
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks $inst
    }
}
set bank [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks] 1]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation [$box xMin] [$box yMin]
$bank setPlacementStatus FIRM

# pin on the wrong edge
set pin [lindex [[$block findBTerm "tlp_in_hdr\[5\]"] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm "tlp_in_hdr\[5\]"]]
odb::dbBox_create $pin $layer [expr {$x - 24}] 0 [expr {$x + 24}] 400
$pin setPlacementStatus PLACED

# chain cut, ten flops after scan_in[3]
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set found [next_scan_input [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set step 0} {$step < 10} {incr step} {
    set scan_input [next_scan_input $net]
    set net [[[$scan_input getInst] findITerm QN] getNet]
}
$scan_input disconnect

file mkdir [file dirname $::env(CHECK_DB)]
write_db $::env(CHECK_DB)
