# Placement of tte
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_stage 2_pdn
read_constraints $project_dir/constraints/tte.sdc
set_parasitics

# scan flops
# Scan flops go in before any cell is placed, because they are wider than the flops they replace.
timed swap_scan_flops
global_connect

# global placement
timed global_placement -density $place_density

# second placement without the tag region
# The tag region (flow/floorplan.tcl) only seeds global placement, and a second placement starts
# from that result without it. Kept, the region left a wall of piled-up cells at its west edge,
# where global routing overflowed 633 edges against 12 with the second placement.
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}
timed global_placement -density $place_density -skip_initial_place
save_stage 3_1_global_place

# scan chains
timed stitch_scan_chains $build_dir/reports/scan_chains.txt

# port buffers
estimate_parasitics -placement
timed buffer_ports -inputs -outputs

# clock input buffers
# buffer_ports leaves clock nets alone, so every clock input gets its buffer here, just inside
# its pin.
set block [ord::get_db_block]
lassign [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]] {ord::dbu_to_microns $value}] core_left core_bottom
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source direction] ne "input"} continue
        set name [get_full_name $source]
        set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set location [list [expr {max($x, $core_left + 1.0)}] [expr {max($y, $core_bottom + 1.0)}]]
        insert_buffer -net $name -buffer_cell $clock_input_buffer -buffer_name ${name}_input \
            -net_name ${name}_buffered -location $location
        # Each clock's test mux moves beside its buffer, because placement left rx_lclk1's mux
        # 57 um from its pin. scan_clk feeds every mux and moves none.
        set buffer [lindex [lmap inst [$block getInsts] {expr {[string match ${name}_input* [$inst getName]] ? $inst : [continue]}}] 0]
        set muxes [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
            expr {[string match *clock_mux.u_mux [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}
        }]
        if {[llength $muxes] == 1} {
            [lindex $muxes 0] setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
        }
    }
}

# repair
timed repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# legalization
timed detailed_placement
timed optimize_mirroring
timed check_placement -verbose

# checks
global_connect
timed check_supplies
estimate_parasitics -placement
timed check_constraints $build_dir/reports/3_2_check_setup.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
save_stage 3_2_legalized
