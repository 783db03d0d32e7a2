# Floorplan of tte
source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/1_synth.v
link_design $top
set_dont_use $dont_use
read_constraints $project_dir/constraints/tte.sdc

# core and die outline
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 0.27
set site_width 0.054
lassign $die_size die_width die_height
set margin [expr {$core_margin_rows * $row_height}]
set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
puts [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, %.2f%% at the start" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# macros
# Every macro has its pins on one edge (west in R0, east in MY). Each pair of banks faces a pin
# channel, and the two pairs stand back to back.
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc put_macro {inst x y orientation} {
    global row_height site_width
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [snap $x $site_width] [snap $y $row_height]]
    $inst setPlacementStatus FIRM
}

set register_files [macro_instances fakeregfile_128x64]
set banks [macro_instances fakeram_256x128]
set staging {}
set tags {}
foreach inst $register_files {
    if {[string match *stage* [$inst getName]]} {
        lappend staging $inst
    } else {
        lappend tags $inst
    }
}
if {[llength $staging] != 2 || [llength $tags] != 2 || [llength $banks] != 4} {
    flow_error "expected 2 staging, 2 tag and 4 bank macros, found [llength $staging], [llength $tags] and [llength $banks]"
}
set file_width [ord::dbu_to_microns [[[lindex $register_files 0] getMaster] getWidth]]
set file_height [ord::dbu_to_microns [[[lindex $register_files 0] getMaster] getHeight]]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set channel 10.8
set lane_band [expr {0.15 * $core_height}]
set north_band 14.04

# staging buffer on the west edge
set y [expr {$core_top - $north_band - 2 * $file_height}]
foreach inst $staging {
    put_macro $inst $core_left $y MY
    set y [expr {$y + $file_height}]
}
set staging_bottom [expr {$core_top - $north_band - 2 * $file_height}]

# reassembly banks on the east edge
set x [expr {$core_right - 4 * $bank_width - 2 * $channel}]
set y [expr {$core_bottom + $lane_band}]
set bank_left $x
foreach inst $banks orientation {MY R0 MY R0} step [list [expr {$bank_width + $channel}] $bank_width [expr {$bank_width + $channel}] $bank_width] {
    put_macro $inst $x $y $orientation
    set x [expr {$x + $step}]
}

# tag table
# The tag macros are stacked against the pinless west side of bank 0, pins west, so that all the
# tag logic lies on one side. Placed apart in the middle of the core, they had tag logic on both
# sides with only M6 to cross them, and global routing overflowed by 5,000 to 7,800 edges.
set x [expr {$bank_left - 2 * $macro_halo - $file_width}]
set y [expr {$core_bottom + $lane_band}]
foreach inst $tags {
    put_macro $inst $x $y R0
    # half a row up, so that the next macro snaps to the row above
    set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + $row_height / 2}]
}

# halos and channels
proc macro_box {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

foreach inst [macro_instances] {
    $inst setHalo [ord::microns_to_dbu $macro_halo] [ord::microns_to_dbu $macro_halo] \
        [ord::microns_to_dbu $macro_halo] [ord::microns_to_dbu $macro_halo] 0
}

# A soft blockage in each pin channel keeps global placement out, which would otherwise choke the
# channel mouths with logic, and still lets repair put buffers at the pins.
proc channel_blockage {left right} {
    lassign [macro_box $left] x1 y1 x2 y2
    lassign [macro_box $right] u1 v1 u2 v2
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu [expr {max($y1, $v1)}]] \
        [ord::microns_to_dbu $u1] [ord::microns_to_dbu [expr {min($y2, $v2)}]]]
    $blockage setSoft
}
channel_blockage [lindex $banks 0] [lindex $banks 1]
channel_blockage [lindex $banks 2] [lindex $banks 3]

# tag region
# The first global placement keeps the tag logic in a square beside the tag table's pin face,
# above the lane band, because left free it spread along the lane band and its decode nets crossed
# the densest routing. flow/place.tcl lifts the region and places again from that result.
proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL)} [$master getName]]}]
}

proc trace_cells {seeds direction max_fanout max_depth} {
    set reached [dict create]
    set front $seeds
    for {set depth 0} {$depth < $max_depth && [llength $front]} {incr depth} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL"} continue
                if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_fanout} continue
                foreach other [$net getITerms] {
                    if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                    set cell [$other getInst]
                    if {[sequential $cell] || [dict exists $reached $cell]} continue
                    dict set reached $cell 1
                    lappend next $cell
                }
            }
        }
        set front $next
    }
    return $reached
}

# unit cells by netlist tracing
proc unit_cells {pattern} {
    global row_height
    set cells [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match $pattern [$inst getName]] && [sequential $inst] && ![[$inst getMaster] isBlock] ? $inst : [continue]}
    }]
    set fanin [trace_cells $cells backward 64 60]
    dict for {inst _} [trace_cells $cells forward 64 60] {
        if {[dict exists $fanin $inst]} {
            lappend cells $inst
        }
    }
    set area 0.0
    foreach inst $cells {
        set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * $row_height}]
    }
    return [list $cells $area]
}

proc unit_region {name cells x1 y1 x2 y2} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "region %s: %d cells in %.1f x %.1f um" $name [llength $cells] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

lassign [unit_cells u_tags.*] tag_cells tag_area
set tag_side [expr {sqrt($tag_area / $region_density)}]
lassign [macro_box [lindex $tags 0]] tag_left
set region_right [expr {$tag_left - $macro_halo}]
set region_bottom [expr {$core_bottom + $lane_band}]
unit_region tag_logic $tag_cells [expr {$region_right - $tag_side}] $region_bottom $region_right [expr {$region_bottom + $tag_side}]

# pins
proc pin_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# even spread in list order
proc spread_pins {names edge from to} {
    global pin_layer_horizontal pin_layer_vertical die_width die_height
    set count [llength $names]
    set pitch [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            north {place_pin -pin_name $name -layer $pin_layer_vertical -location [list $along $die_height] -pin_size {0.024 0.4} -force_to_die_boundary}
            south {place_pin -pin_name $name -layer $pin_layer_vertical -location [list $along 0] -pin_size {0.024 0.4} -force_to_die_boundary}
            west {place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $along] -pin_size {0.4 0.024} -force_to_die_boundary}
        }
        incr index
    }
}

# PCIe streams on the north edge
set half [expr {$die_width / 2}]
set inbound [concat tlp_in_valid tlp_in_ready tlp_in_sop tlp_in_eop [bus tlp_in_hdr 128] [bus tlp_in_data 128] tlp_in_np_ok tlp_in_cpl_ok]
set outbound [concat tlp_out_valid tlp_out_ready tlp_out_sop tlp_out_eop [bus tlp_out_hdr 128] [bus tlp_out_data 128] tlp_out_np_ok]
spread_pins $inbound north $core_left $half
spread_pins $outbound north $half $core_right

# lanes on the south edge
set quarter [expr {$core_width / 4}]
foreach lane {0 1 2 3} {
    set transmit [concat [bus tx_lane${lane}_data 32] tx_lane${lane}_valid]
    set receive [concat [bus rx_lane${lane}_data 32] rx_lane${lane}_valid]
    set names [concat [linsert $transmit 16 tx_lclk$lane] [linsert $receive 16 rx_lclk$lane] rx_lane${lane}_rst_n]
    set from [expr {$core_left + $lane * $quarter}]
    spread_pins $names south $from [expr {$from + $quarter}]
}

# west edge ports
set ring [concat ring_in_valid [bus ring_in_data 16] ring_out_valid [bus ring_out_data 16]]
spread_pins $ring west [expr {$core_top - $north_band + 1}] [expr {$core_top - 1}]
set control [concat scan_clk ring_clk ring_rst_n core_rst_n core_clk test_mode scan_en [bus scan_in 16] [bus scan_out 16]]
spread_pins [lreverse $control] west [expr {$core_bottom + $lane_band}] [expr {$staging_bottom - 2}]

# unplaced port check
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    flow_error "ports without a pin: $unplaced"
}

# rows and taps
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# macro checks
set macros [macro_instances]
foreach inst $macros {
    lassign [macro_box $inst] x1 y1 x2 y2
    if {$x1 < $core_left - 1e-6 || $y1 < $core_bottom - 1e-6 || $x2 > $core_right + 1e-6 || $y2 > $core_top + 1e-6} {
        flow_error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [macro_box $other] u1 v1 u2 v2
        if {$x1 < $u2 - 1e-6 && $u1 < $x2 - 1e-6 && $y1 < $v2 - 1e-6 && $v1 < $y2 - 1e-6} {
            flow_error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

report_design_area
save_stage 2_floorplan
