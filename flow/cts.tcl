# Clock trees of tte and repair against the propagated clocks
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_stage 3_place
read_constraints $project_dir/constraints/tte.sdc
set_parasitics

# The kit estimates clock wires at 51 ohm/um where the M5 trunks have 19.
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked well before the flops. They
# leave the tree here and join the leaf net of their nearest flop afterwards.
set macro_clocks {}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
            if {[$iterm getNet] ne "NULL"} {
                lappend macro_clocks $iterm [clock_root $iterm]
                $iterm disconnect
            }
        }
    }
}

timed clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -apply_ndr none -repair_clock_nets

proc nearest_leaf {iterm root} {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 1e18
    foreach flop [scan_flops] {
        set clock [$flop findITerm CLK]
        lassign [$flop getLocation] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $best_distance && [clock_root $clock] eq $root} {
            set best [$clock getNet]
            set best_distance $distance
        }
    }
    return $best
}
set clock_root_of_net {}
foreach {iterm root} $macro_clocks {
    set leaf [nearest_leaf $iterm $root]
    if {$leaf eq ""} {
        flow_error "no leaf net of $root for [[$iterm getInst] getName]"
    }
    $iterm connect $leaf
}

# Port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
timed repair_timing -setup -setup_margin $setup_margin
timed repair_timing -hold -hold_margin $hold_margin
timed detailed_placement
check_placement -verbose

# checks
global_connect
check_supplies
estimate_parasitics -placement
check_constraints $build_dir/reports/4_cts_check_setup.txt
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 4_cts
