# Fill, final views and GDS of tte
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_4_swap

# fill
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

# net names
# A net that has an instance's name is renamed, because the SPEF reader takes its nodes (NAME:N)
# for pins of that instance and leaves the net unannotated (STA-1652).
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
    }
    $net rename $new
    incr renamed
}
puts "nets renamed: $renamed"

# views
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_abstract_lef $build_dir/6_final.lef

# GDS in KLayout
# The KLayout technology file names its LEFs relative to the DEF's folder, so a copy is generated
# in the build folder. The macros have no layout, and GDS_ALLOW_EMPTY lets their cells stay empty.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $build_dir/klayout.lyt --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs \
    --reference-dir $build_dir >@ stdout 2>@ stderr
set cell_gds [lmap flavor $vt_flavors {string cat $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_suffix $flavor]_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$top -rd in_def=$build_dir/6_final.def -rd in_files=[join $cell_gds " "] \
    -rd seal_file= -rd out_file=$build_dir/6_final.gds -rd tech_file=$build_dir/klayout.lyt \
    -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# parasitics
# Extraction drops the router's patches from the database, so it comes after the database and
# the DEF are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete -force $build_dir/6_final.spef
write_spef $build_dir/6_final.spef
# An empty extraction gives only an info message (RCX-0134), so the SPEF size is checked.
if {![file exists $build_dir/6_final.spef] || [file size $build_dir/6_final.spef] < 1000000} {
    flow_error "no parasitics were extracted"
}
