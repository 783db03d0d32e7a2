# Worst paths and slew misses of the extracted final layout, in functional mode, one corner a
# session (TTE_CORNER slow or fast). The flow's own reading, not sign-off's.
source [file join [file dirname [info script]] .. flow setup.tcl]
load_stage 6_final
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte_func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}

report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -violators
