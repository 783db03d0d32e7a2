# hand-off LEF check
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] netlist_ports.tcl]

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc give_up {message} {
    puts "FAIL $message"
    exit 2
}

set lef [setting LEF $build_dir/6_final.lef]
set netlist [setting NETLIST $build_dir/6_final.v]
set failures {}

# count and first few names
proc some {names} {
    return [expr {[llength $names] ? "[llength $names] ([join [lrange $names 0 3] {, }])" : 0}]
}

# one result line
proc item {name met detail} {
    global failures
    if {!$met} {
        lappend failures $name
    }
    puts [format "%s %-22s %s" [expr {$met ? "pass" : "FAIL"}] $name $detail]
}

# views
set ports [netlist_ports $netlist $top]
if {![llength $ports]} {
    give_up "$netlist declares no ports of $top"
}
foreach file [list $tech_lef $lef] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
read_lef $tech_lef
read_lef $lef
set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    give_up "$lef holds no macro $top"
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "%s: %s, %.3f x %.3f um" [file tail $lef] $top [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# routing layers up to the top one of the flow
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set block_layers {}
set upper_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] <= $top_level} {
        lappend block_layers [$layer getName]
    } else {
        lappend upper_layers [$layer getName]
    }
}

# signal pins
# West and east pins are drawn on the horizontal pin layer, north and south ones on the vertical.
set expected [dict map {name direction} [port_bits $ports] {string toupper $direction}]
set edges [dict create west 0 east 0 south 0 north 0]
set missing [dict keys $expected]
set extra {}
set wrong_direction {}
set off_edge {}
set wrong_layer {}
set supplies [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$mterm getSigType] $shapes]
        continue
    }
    if {![dict exists $expected $name]} {
        lappend extra $name
        continue
    }
    set missing [lsearch -all -inline -exact -not $missing $name]
    if {[$mterm getIoType] ne [dict get $expected $name]} {
        lappend wrong_direction $name
    }
    set side ""
    foreach shape $shapes {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
            lappend wrong_layer "$name on $layer"
        } elseif {$layer eq $pin_layer_horizontal && [$shape xMin] == 0} {
            set side west
        } elseif {$layer eq $pin_layer_horizontal && [$shape xMax] == $width} {
            set side east
        } elseif {$layer eq $pin_layer_vertical && [$shape yMin] == 0} {
            set side south
        } elseif {$layer eq $pin_layer_vertical && [$shape yMax] == $height} {
            set side north
        }
    }
    if {$side eq ""} {
        lappend off_edge $name
    } else {
        dict incr edges $side
    }
}
item "pins" [expr {![llength $missing] && ![llength $extra]}] \
    "[dict size $expected] port bits in [file tail $netlist], [some $missing] without a pin, [some $extra] pins not in it"
item "pin directions" [expr {![llength $wrong_direction]}] "[some $wrong_direction] differ from the netlist"
item "pin layers" [expr {![llength $wrong_layer]}] \
    "$pin_layer_horizontal west and east, $pin_layer_vertical north and south, [some $wrong_layer] shapes elsewhere"
item "pins on the edges" [expr {![llength $off_edge]}] \
    "[join [lmap {side count} $edges {string cat $side " " $count}] {, }], [some $off_edge] off every edge"

# supply pins
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name] || [lindex [dict get $supplies $name] 0] ne $type} {
        item "supply $name" 0 "no $type pin named $name"
        continue
    }
    set shapes [lindex [dict get $supplies $name] 1]
    set layers [lsort -unique [lmap shape $shapes {[$shape getTechLayer] getName}]]
    item "supply $name" [expr {[llength $shapes] && $layers eq [list $supply_pin_layer]}] \
        "[llength $shapes] shapes on [join $layers {, }], all on $supply_pin_layer wanted"
}
if {[dict size $supplies] != 2} {
    item "supply pins" 0 "[dict size $supplies] supply pins: [dict keys $supplies]"
}

# obstructions
set counts [dict create]
foreach shape [$master getObstructions] {
    dict incr counts [[$shape getTechLayer] getName]
}
set uncovered [lmap layer $block_layers {expr {[dict exists $counts $layer] ? [continue] : $layer}}]
item "obstructions" [expr {![llength $uncovered]}] \
    "shapes on [join [lmap layer $block_layers {string cat $layer " " [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]}] {, }], [some $uncovered] layers without any"
set above {}
foreach layer $upper_layers {
    if {[dict exists $counts $layer]} {
        lappend above "$layer obstruction"
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] in $upper_layers} {
                lappend above "[$mterm getName] pin"
            }
        }
    }
}
item "nothing above $max_layer" [expr {![llength $above]}] "[some $above] shapes on [join $upper_layers {, }]"

# verdict
if {[llength $failures]} {
    puts "lef check: [llength $failures] failed: [join $failures {, }]"
    exit 1
}
puts "lef check: every item passed"
