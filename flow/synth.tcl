# Synthesis of tte at the slow corner
yosys -import
source [file join [file dirname [info script]] settings.tcl]
package require json

set reports $build_dir/reports
file mkdir $reports

# design sources
set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel
set sources [lmap file [dict get $design files] {file join $project_dir $file}]

# kit cells and macros as black boxes
set libs [concat [corner_libs slow] $macro_libs]
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$sources
hierarchy -check -top $top
setattr -unset init

# generic synthesis
# The ABC pass inside synth is skipped and the adders keep the generic map, because both gave
# slow logic at this clock.
synth -flatten -top $top -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -noabc -run fine:
chformal -remove
renames -wire
opt -purge
techmap -map $platform_dir/yoSys/cells_latch_L.v

# mapping
set lib_args [concat {*}[lmap lib $libs {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# ABC at the core period
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $core_period_ps

# ties and buffers
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# checks and cell count
tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# cell count by threshold voltage
proc count_cells {pattern} {
    return [llength [split [string trim [tee -q -s result.string select -list t:$pattern]] "\n"]]
}
set total [count_cells *]
set channel [open $reports/synth_cells.txt w]
puts $channel [format "%-10s %7d" cells $total]
puts $channel [format "%-10s %7d" flops [count_cells *DFF*]]
puts $channel [format "%-10s %7d" macros [count_cells fake*]]
foreach {flavor suffix} $vt_suffix {
    set count [count_cells *_ASAP7_75t_$suffix]
    puts $channel [format "%-10s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $channel
puts [exec cat $reports/synth_cells.txt]
