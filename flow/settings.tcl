# Flow settings of the tte block, by stage

# paths
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(TTE_BUILD)] ? $::env(TTE_BUILD) : "$project_dir/build/tte"}]
set design_json [expr {[info exists ::env(TTE_DESIGN)] ? $::env(TTE_DESIGN) : "$project_dir/design.json"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top tte

# threads
# The thread count is fixed (eight by default), because results repeat only with the same count.
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# kit
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set vt_flavors {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}
set macro_masters {fakeregfile_128x64 fakeram_256x128}

set cell_lefs {}
foreach flavor $vt_flavors {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $flavor]_1x_220121a.lef
}
set macro_lefs [lmap master $macro_masters {string cat $platform_dir/lef/$master.lef}]
set macro_libs [lmap master $macro_masters {string cat $platform_dir/lib/NLDM/$master.lib}]

# Liberty by corner (SS 0.63 V 100 C, FF 0.77 V 25 C)
# The macros have a typical view only.
proc corner_libs {corner} {
    global platform_dir vt_flavors
    set process [dict get {slow SS fast FF} $corner]
    set files {}
    foreach flavor $vt_flavors {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_$release.lib.gz
        }
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
    }
    return $files
}

# synthesis
# DFFHQx4 is not used, because it has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set core_period_ps 909

# constraints
# inputs that the SDC bounds by set_max_delay alone
set asynchronous_inputs {core_rst_n ring_rst_n rx_lane*_rst_n test_mode}

# floorplan
set utilization 0.53
set aspect 1.5
# The die is the one given to integration at the RTL freeze. A margin of four rows leaves room for
# the pins and gives a core of 4,893 sites by 655 rows.
set die_size {266.382 179.010}
set core_margin_rows 4
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
# cell share of the tag region, with room for buffers
set region_density 0.45

# power grid
set supply_pin_layer M7

# placement
set place_density 0.62
set clock_input_buffer BUFx4_ASAP7_75t_L
# Setup repair at placement aims 10 ps above zero, because legalization and the tree take some
# of it back.
set place_setup_margin 10
set place_repair_tns 100
set place_max_utilization 70

# clock tree
# SLVT, because the tree must reach 22,000 sinks over 258 um within 350 ps at SS.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
# clock input buffers after CTS
set clock_input_buffer_tree BUFx12f_ASAP7_75t_SL
set setup_margin 10
set hold_margin 15

# routing
set routing_adjustment 0.25
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set max_layer M7

# ECO on the routed layout
# The ECO stops at 27% SLVT cells, one point under the 28% limit.
# The ECO repairs against the first route's extraction, and the whole-block route after it lays the
# nets anew: in full passes 16 and 17 that took the worst setup slack 45 to 50 ps lower and left 140
# to 176 pins over the slew limit where the ECO had left none. The ECO's setup and slew margins
# cover that loss. The swap stage works on the rerouted block and aims just above zero.
set eco_setup_margin 40
set swap_setup_margin 5
set eco_hold_margin 10
set eco_slew_margin 25
set eco_cap_margin 10
set eco_slvt_share_limit 27
set eco_max_iterations 10000

# fill
set fill_cells {}
foreach suffix {L R SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$suffix FILLER_ASAP7_75t_$suffix DECAPx1_ASAP7_75t_$suffix \
        DECAPx2_ASAP7_75t_$suffix DECAPx4_ASAP7_75t_$suffix DECAPx6_ASAP7_75t_$suffix DECAPx10_ASAP7_75t_$suffix
}
