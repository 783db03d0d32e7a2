# Probe, outside the flow and CI: the receive clock edits on full pass 16's 5_4_swap with a partial detailed route (-no_pin_access) of the touched nets
# Run with TTE_BUILD set to a scratch folder that holds a copy or link of 5_4_swap.odb.
source [file join [file dirname [info script]] .. flow setup.tcl]
load_stage 5_4_swap
puts "T [clock seconds] loaded"; flush stdout
set block [ord::get_db_block]
proc inst {name} { set i [[ord::get_db_block] findInst $name]; if {$i eq "NULL"} { flow_error "no $name" }; return $i }
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set touched [dict create]
# lane 0: the input buffer drives the branches
set in842 [inst rx_lclk0_input842]
set w5053 [inst wire5053]
set cb0 [inst "clkbuf_0_g_rx_clock\\\[0\\\].u_rx_clock_mux.clk_out"]
set top [[$in842 findITerm Y] getNet]
set mid [[$w5053 findITerm Y] getNet]
set n0 [[$cb0 findITerm Y] getNet]
set branches {}
foreach it [$n0 getITerms] { if {[$it isInputSignal]} { lappend branches $it } }
foreach it $branches { $it disconnect; $it connect $top }
foreach i [list $w5053 $cb0] { foreach it [$i getITerms] { if {[$it getNet] ne "NULL" && ![[$it getNet] isSpecial]} { $it disconnect } } }
foreach n [list $mid $n0] { if {[$n getWire] ne "NULL"} { odb::dbWire_destroy [$n getWire] }; odb::dbNet_destroy $n }
odb::dbInst_destroy $w5053
odb::dbInst_destroy $cb0
dict set touched [$top getName] 1
# lane 1: the register on a branch net goes to the nearest leaf
set f [inst "g_rx_lane\\\[1\\\].u_rx_lane.u_fifo.words\\\[5\\\]\\\[2\\\]\$_DFFE_PP_"]
set ck [$f findITerm CLK]
set old [$ck getNet]
lassign [pin_center $ck] x y
set best ""; set bd 1e18
foreach n [$block getNets] {
  set d [$n getFirstOutput]
  if {$d eq "NULL" || $d eq ""} continue
  if {![string match "clkbuf_leaf_*_g_rx_clock?1?.*" [string map {\\ ""} [[$d getInst] getName]]]} continue
  foreach it [$n getITerms] {
    if {![$it isInputSignal]} continue
    lassign [pin_center $it] u v
    set dd [expr {abs($u-$x)+abs($v-$y)}]
    if {$dd < $bd} { set bd $dd; set best $n }
  }
}
if {$best eq ""} { flow_error "no leaf" }
puts "ECO: [$f getName] from [$old getName] to [$best getName], nearest pin [expr {$bd/1000.0}] um"
$ck disconnect
$ck connect $best
dict set touched [$old getName] 1
dict set touched [$best getName] 1
puts "T [clock seconds] edited"; flush stdout
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte_func.sdc
set_propagated_clock [all_clocks]
puts "T [clock seconds] constrained"; flush stdout
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -start_incremental -allow_congestion
puts "T [clock seconds] started"; flush stdout
dict for {name _} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
puts "ECO: touched [dict keys $touched]"
puts "T [clock seconds] end_incremental"
global_route -end_incremental -allow_congestion
puts "T [clock seconds] ended"; flush stdout
set t0 [clock seconds]
puts "T $t0 detailed"; flush stdout
if {[catch {detailed_route -no_pin_access -output_drc $build_dir/reports/eco_probe_drc.rpt -droute_end_iter 40 -verbose 1} message]} {
  puts "ECO: detailed route stopped: $message"
  exit 1
}
puts "ECO: detailed route [expr {[clock seconds]-$t0}] s"
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "ECO: unrouted [llength $unrouted] [lrange $unrouted 0 9]"
save_stage eco_probe
