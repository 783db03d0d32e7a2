# Placement of tte: scan flops, global placement, scan chains, repair and legalization
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_stage 2_pdn
read_constraints $project_dir/constraints/tte.sdc
set_parasitics

# scan flops
# The twins are wider than the flops they replace, so they go in before any cell is placed.
timed swap_scan_flops
global_connect

# global placement
timed global_placement -density $place_density
save_stage 3_1_global_place

# scan chains
timed stitch_scan_chains $build_dir/reports/scan_chains.txt

# repair
estimate_parasitics -placement
timed buffer_ports -inputs -outputs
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
timed check_constraints $build_dir/reports/3_place_check_setup.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
save_stage 3_place
