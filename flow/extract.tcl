# Parasitics of the routed tte for the ECO stage
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_route

# extraction
# The database is not saved here, because extraction drops the router's patches from it. The ECO
# stage reads this SPEF next to the routed database.
define_process_corner -ext_model_index 0 X
timed extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete -force $build_dir/5_route.spef
write_spef $build_dir/5_route.spef
# An empty extraction gives only an info message (RCX-0134), so the SPEF size is checked.
if {![file exists $build_dir/5_route.spef] || [file size $build_dir/5_route.spef] < 1000000} {
    flow_error "no parasitics were extracted"
}
