# Parasitics of a routed tte stage (EXTRACT_STAGE, 5_route by default) for the ECO stages
source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_route"}]
load_stage $stage

# extraction
# The database is not saved here, because extraction drops the router's patches from it. The ECO
# stages read this SPEF next to the routed database.
define_process_corner -ext_model_index 0 X
timed extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete -force $build_dir/$stage.spef
write_spef $build_dir/$stage.spef
# An empty extraction gives only an info message (RCX-0134), so the SPEF size is checked.
if {![file exists $build_dir/$stage.spef] || [file size $build_dir/$stage.spef] < 1000000} {
    flow_error "no parasitics were extracted"
}
