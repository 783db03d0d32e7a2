# Routing of the nets that the ECO touched (flow/eco.tcl), in place on the routed tte
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_3_eco_func
set block [ord::get_db_block]

# touched nets
# The router can stop on a pin without an access point (DRT-1231) on a net beside a touched one.
# make then runs this stage again with that pin in 5_3_eco_pins.txt, and its net is routed again too.
set touched {}
foreach list [list $build_dir/5_3_eco_shift_nets.txt $build_dir/5_3_eco_func_nets.txt] {
    set channel [open $list]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name ne "" && [$block findNet $name] ne "NULL"} {
            dict set touched $name 1
        }
    }
    close $channel
}
set pins $build_dir/5_3_eco_pins.txt
if {[file exists $pins]} {
    set channel [open $pins]
    foreach pin [split [string trim [read $channel]] \n] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            flow_error "no instance for $pin"
        }
        dict set touched [[[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] getName] 1
    }
    close $channel
}

# The router learns of each net by a pin reconnected once incremental routing has started.
timed global_route -start_incremental -allow_congestion
dict for {name _} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
puts "ECO: [dict size $touched] nets to route again"
timed global_route -end_incremental -allow_congestion

timed detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $build_dir/reports/5_3_eco_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $build_dir/reports/5_3_eco_drc.rpt]]]
}
puts "router violations $violations"
save_stage 5_3_eco
