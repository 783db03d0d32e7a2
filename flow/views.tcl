# Timing model of the routed tte at one corner (TTE_CORNER)
source [file join [file dirname [info script]] setup.tcl]
load_stage 6_final
set corner $::env(TTE_CORNER)
read_spef $build_dir/6_final.spef

set ::tte_views 1
set ::clock_tree_built 1
read_constraints $project_dir/constraints/tte_func.sdc
set_propagated_clock [all_clocks]

file mkdir $build_dir/views
# The session holds this one corner alone, so the model takes its delays without naming it.
write_timing_model -library_name tte_$corner $build_dir/views/tte_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
