# Parasitics of the routed tte for the ECO stage
# Extraction drops the router's patches from the database, so this session only writes the SPEF
# and the ECO stage reads it next to the routed database.
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_route
define_process_corner -ext_model_index 0 X
timed extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete -force $build_dir/5_route.spef
write_spef $build_dir/5_route.spef
# write_spef only informs (RCX-0134) when nothing was extracted.
if {![file exists $build_dir/5_route.spef] || [file size $build_dir/5_route.spef] < 1000000} {
    flow_error "no parasitics were extracted"
}
