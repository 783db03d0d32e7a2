# Functional constraints of tte with two faults that the clock figures must report
source constraints/tte_func.sdc

# rx_lclk2 held still
set_case_analysis 0 [get_ports rx_lclk2]

# slow forwarded clock of lane 3
# Every cell from the lane's clock gate to the tx_lclk3 pin is made eight times slower on the late
# edge, so the pin lands hundreds of ps past 480 whatever the tree above the gate takes. The branch
# is found from the port, because the flow gives the port's net a name of its own and a search by
# the port's name finds no net.
set lane_gate [get_cells -filter "ref_name =~ ICG*" [get_fanin -to [get_ports tx_lclk3] -flat -only_cells]]
if {[llength $lane_gate] != 1} {
    error "tx_lclk3 is not behind exactly one clock gate"
}
set lane_branch [get_fanout -from [get_pins -of_objects $lane_gate -filter "direction == output"] -flat -only_cells]
set_timing_derate -late 8.0 -cell_delay [get_cells -filter "is_hierarchical == 0" $lane_branch]
