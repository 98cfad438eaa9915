# Floorplan or placement of the sixteen-channel top against its targets
# PLACED is an .odb, or a .def read with the LEF files under PLATFORM_DIR
# and PARTITION_LEF. Exits with 1 if a check fails.

set max_channel 12.0
set min_strip 16.0
set column_pitch_um 147.456
set row_pitch_um 80.064
set origin_step_um 0.192
set top_signal_layer M7
set aspect_range {1.8 2.2}
set max_area 62000.0

set db_file $::env(PLACED)
if {[file extension $db_file] eq ".def"} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::env(PARTITION_LEF)
    read_def $db_file
} else {
    read_db $db_file
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set passed 0
set failed 0

# Report a check, listing its first ten faults
proc result {name faults detail} {
    global passed failed
    if {![llength $faults]} {
        incr passed
        puts "PASS $name: $detail"
        return
    }
    incr failed
    set line "FAIL $name: [join [lrange $faults 0 9] {; }]"
    if {[llength $faults] > 10} {
        append line " and [expr {[llength $faults] - 10}] more"
    }
    puts $line
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

proc dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc um {units} {
    global dbu
    return [format %.3f [expr {double($units) / $dbu}]]
}

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}]
}

proc inside {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}]
}

# Partitions
set groups [dict create]
set faults {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "channel_group"} {
        continue
    }
    if {[regexp {^u_group([0-3])$} [$inst getName] -> group]} {
        dict set groups $group $inst
    } else {
        lappend faults "unexpected partition [$inst getName]"
    }
}
foreach group {0 1 2 3} {
    if {![dict exists $groups $group]} {
        lappend faults "u_group$group missing"
    }
}
result partitions $faults "four channel_group instances u_group0 to u_group3"
if {[llength $faults]} {
    finish
}

set master [[dict get $groups 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
dict for {group inst} $groups {
    dict set origin $group [$inst getLocation]
}

proc group_x {group} {
    global origin
    return [lindex [dict get $origin $group] 0]
}

proc group_y {group} {
    global origin
    return [lindex [dict get $origin $group] 1]
}

proc group_box {group} {
    global width height
    set x [group_x $group]
    set y [group_y $group]
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# Fixed outlines of the top and the partition
set fixed_die {335.124 170.370}
set fixed_partition {137.322 69.930}
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set faults {}
foreach value [list $die_width $die_height] want $fixed_die side {width height} {
    if {$value != [dbu $want]} {
        lappend faults "die $side [um $value] um, not the fixed $want"
    }
}
foreach value [list $width $height] want $fixed_partition side {width height} {
    if {$value != [dbu $want]} {
        lappend faults "partition $side [um $value] um, not the fixed $want"
    }
}
result outline $faults "die [join $fixed_die { x }] um, partition [join $fixed_partition { x }] um"

# Orientation and placement status
set faults {}
dict for {group inst} $groups {
    if {[$inst getOrient] ne "R0"} {
        lappend faults "u_group$group is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "u_group$group is [$inst getPlacementStatus], not fixed"
    }
}
result orientation $faults "all R0 and fixed"

# Slots
# Group k stands in column k mod 2 and row k div 2, counted from group 0.
# The hub column starts one column pitch east of the east column.
set column_pitch [dbu $column_pitch_um]
set row_pitch [dbu $row_pitch_um]
set origin_step [dbu $origin_step_um]
set hub_x [expr {[group_x 0] + 2 * $column_pitch}]
set hub_box [list $hub_x [group_y 0] [$die xMax] [$die yMax]]
set faults {}
dict for {group inst} $groups {
    set want_x [expr {[group_x 0] + ($group % 2) * $column_pitch}]
    set want_y [expr {[group_y 0] + ($group / 2) * $row_pitch}]
    if {[group_x $group] != $want_x || [group_y $group] != $want_y} {
        lappend faults "u_group$group at ([um [group_x $group]], [um [group_y $group]]), its slot at ([um $want_x], [um $want_y])"
    }
    if {([group_x $group] - [$die xMin]) % $origin_step || ([group_y $group] - [$die yMin]) % $origin_step} {
        lappend faults "u_group$group origin off the $origin_step_um um step"
    }
    if {[overlaps [group_box $group] $hub_box]} {
        lappend faults "u_group$group overlaps the hub column"
    }
}
result slots $faults "2 by 2 grid at $column_pitch_um by $row_pitch_um um from ([um [group_x 0]], [um [group_y 0]])"

# Channels between facing partitions
set faults {}
set widths {}
foreach {west east} {0 1 2 3} {
    set gap [expr {[group_x $east] - [group_x $west] - $width}]
    lappend widths [um $gap]
    if {$gap <= 0 || $gap > [dbu $max_channel]} {
        lappend faults "u_group$west to u_group$east [um $gap] um"
    }
}
foreach {south north} {0 2 1 3} {
    set gap [expr {[group_y $north] - [group_y $south] - $height}]
    lappend widths [um $gap]
    if {$gap <= 0 || $gap > [dbu $max_channel]} {
        lappend faults "u_group$south to u_group$north [um $gap] um"
    }
}
set widths [lsort -real $widths]
result channels $faults "[lindex $widths 0] to [lindex $widths end] um, at most $max_channel"

# Strips and the hub column
set west_strip [expr {min([group_x 0], [group_x 2]) - [$die xMin]}]
set south_strip [expr {min([group_y 0], [group_y 1]) - [$die yMin]}]
set hub_width [expr {[$die xMax] - $hub_x}]
set faults {}
if {$west_strip < [dbu $min_strip]} {
    lappend faults "west strip [um $west_strip] um, under $min_strip"
}
if {$south_strip <= 0} {
    lappend faults "no south strip"
}
if {$hub_width < [dbu $min_strip]} {
    lappend faults "hub column [um $hub_width] um, under $min_strip"
}
result strips $faults "west [um $west_strip], south [um $south_strip], hub column [um $hub_width] um"

# Hub cells
set faults {}
set hub_cells 0
foreach inst [$block getInsts] {
    if {![string match u_band_combiner* [$inst getName]]} {
        continue
    }
    incr hub_cells
    set box [$inst getBBox]
    if {![$inst isPlaced] || ![inside [box_of $box] $hub_box]} {
        lappend faults "[$inst getName] at ([um [$box xMin]], [um [$box yMin]])"
    }
}
if {!$hub_cells} {
    lappend faults "no u_band_combiner cells"
}
result hub $faults "$hub_cells u_band_combiner cells inside ([um [lindex $hub_box 0]], [um [lindex $hub_box 1]]) to ([um [lindex $hub_box 2]], [um [lindex $hub_box 3]])"

# Vertical channels, for routing only
# In each row, one between the columns and one between the east column and
# the hub column
set vertical_channels {}
set faults {}
foreach {west east} {0 1 2 3} {
    set y1 [group_y $west]
    set y2 [expr {$y1 + $height}]
    lappend vertical_channels [list [expr {[group_x $west] + $width}] $y1 [group_x $east] $y2]
    lappend vertical_channels [list [expr {[group_x $east] + $width}] $y1 $hub_x $y2]
}
foreach channel $vertical_channels {
    lassign $channel x1 y1 x2 y2
    if {$x2 <= $x1} {
        lappend faults "no channel at ([um $x1], [um $y1])"
    }
}
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    incr cells
    set box [$inst getBBox]
    foreach channel $vertical_channels {
        if {[overlaps [box_of $box] $channel]} {
            lappend faults "[$inst getName] at ([um [$box xMin]], [um [$box yMin]])"
            break
        }
    }
}
foreach row [$block getRows] {
    foreach channel $vertical_channels {
        if {[overlaps [box_of [$row getBBox]] $channel]} {
            lappend faults "row [$row getName] crosses the channel at ([um [lindex $channel 0]], [um [lindex $channel 1]])"
            break
        }
    }
}
foreach channel $vertical_channels {
    set covered 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [inside $channel [box_of [$blockage getBBox]]]} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend faults "no hard placement blockage over the channel at ([um [lindex $channel 0]], [um [lindex $channel 1]])"
    }
}
result vertical_channels $faults "[llength $vertical_channels] channels free of rows and of $cells top cells, each under a hard blockage"

# Pin sides
proc lane_of {name} {
    if {[regexp {^lane_(valid|slot|sample)\[(\d+)\]$} $name -> field bit]} {
        return [expr {$bit / [dict get {valid 1 slot 2 sample 24} $field]}]
    }
    return -1
}

set faults {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    # A netlist may escape the brackets of a bus bit
    set name [string map {\\ {}} [$bterm getName]]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend faults "$name has no pin"
        continue
    }
    incr pins
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } else {
        set edge inside
    }
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set lane [lane_of $name]
    if {$lane >= 0} {
        if {$lane > 3} {
            lappend faults "$name has no group"
            continue
        }
        set row_y [group_y $lane]
        if {$edge ne "west" || $centre_y < $row_y || $centre_y > $row_y + $height} {
            lappend faults "$name on the $edge edge at y [um $centre_y], not on the west edge beside the row of u_group$lane"
        }
    } elseif {$name eq "epoch_strobe"} {
        if {$edge ne "west"} {
            lappend faults "$name on the $edge edge"
        }
    } elseif {[string match band_* $name]} {
        if {$edge ne "east" || $centre_y < [lindex $hub_box 1] || $centre_y > [lindex $hub_box 3]} {
            lappend faults "$name on the $edge edge at y [um $centre_y], not on the east edge beside the hub column"
        }
    } elseif {$edge ne "south"} {
        lappend faults "$name on the $edge edge"
    }
}
result pin_sides $faults "$pins signal pins"

# Layers
# Signals stay on M7 and below, and M8 and M9 carry the supply mesh.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set faults {}
set max_level [$block getMaxRoutingLayer]
if {$max_level > $top_level} {
    lappend faults "routing layers reach level $max_level"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend faults "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
set wired 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend faults "net [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set mesh {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict set mesh [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $mesh $layer]} {
            lappend faults "$net_name has no $layer straps"
        }
    }
}
result layers $faults "signals up to $top_signal_layer ($wired nets routed), supply mesh on M8 and M9"

# Aspect and area of the die
set aspect [expr {double($die_width) / $die_height}]
set area [expr {double($die_width) * $die_height / ($dbu * $dbu)}]
lassign $aspect_range min_aspect max_aspect
set faults {}
if {$aspect < $min_aspect || $aspect > $max_aspect} {
    lappend faults [format "aspect %.3f, outside %s to %s" $aspect $min_aspect $max_aspect]
}
result aspect $faults [format "%.3f, within %s to %s" $aspect $min_aspect $max_aspect]
set faults {}
if {$area > $max_area} {
    lappend faults [format "area %.0f um2, over %.0f" $area $max_area]
}
result area $faults [format "%.0f um2, at most %.0f" $area $max_area]

finish
