# Floorplan or placement of propagation_emulator against its targets
# PLACED names an .odb, or a .def whose LEF files PLATFORM_DIR and
# PARTITION_LEF give. Exits with 1 if a check fails.

set max_channel 12.0
set min_side_strip 16.0
set top_signal_layer M7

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
set passed 0
set failed 0

# One line a check, with the first ten faults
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

proc um {units} {
    global dbu
    return [format %.3f [expr {double($units) / $dbu}]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}]
}

# Partitions
set groups [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "channel_group" && [regexp {^u_group(\d)$} [$inst getName] -> group]} {
        dict set groups $group $inst
    }
}
set faults {}
foreach group {0 1 2 3 4 5 6 7} {
    if {![dict exists $groups $group]} {
        lappend faults "u_group$group missing"
    }
}
result partitions $faults "eight channel_group instances"
if {[llength $faults]} {
    puts "0 passed, 1 failed"
    exit 1
}

set master [[dict get $groups 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Fixed outlines of the top and the partition, as derived in the plan
set fixed_die {472.446 250.290}
set fixed_partition {137.322 69.930}
set faults {}
foreach value [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]] want $fixed_die side {width height} {
    if {[um $value] != [format %.3f $want]} {
        lappend faults "die $side [um $value] um, not the fixed $want"
    }
}
foreach value [list $width $height] want $fixed_partition side {width height} {
    if {[um $value] != [format %.3f $want]} {
        lappend faults "partition $side [um $value] um, not the fixed $want"
    }
}
result outline $faults "die [join $fixed_die { x }] um, partition [join $fixed_partition { x }] um"
foreach group [dict keys $groups] {
    set inst [dict get $groups $group]
    lassign [$inst getLocation] x y
    dict set origin $group [list $x $y]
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

# Orientation and placement status
set faults {}
dict for {group inst} $groups {
    if {[$inst getOrient] ne "R0"} {
        lappend faults "u_group$group is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "u_group$group is not fixed"
    }
}
result orientation $faults "all R0 and fixed"

# Slots, with rows {0 1 2} in the south, {3 4 hub} in the middle and {5 6 7}
# in the north
set rows {{0 1 2} {3 4} {5 6 7}}
set columns {{0 3 5} {1 4 6} {2 7}}
set faults {}
foreach members $rows {
    foreach group $members {
        if {[group_y $group] != [group_y [lindex $members 0]]} {
            lappend faults "u_group$group at y [um [group_y $group]], its row at [um [group_y [lindex $members 0]]]"
        }
    }
}
foreach members $columns {
    foreach group $members {
        if {[group_x $group] != [group_x [lindex $members 0]]} {
            lappend faults "u_group$group at x [um [group_x $group]], its column at [um [group_x [lindex $members 0]]]"
        }
    }
}
foreach {lower upper} {0 3 3 5} {
    if {[group_y $lower] >= [group_y $upper]} {
        lappend faults "row of u_group$lower is not south of the row of u_group$upper"
    }
}
foreach {west east} {0 1 1 2} {
    if {[group_x $west] >= [group_x $east]} {
        lappend faults "column of u_group$west is not west of the column of u_group$east"
    }
}
set hub [list [group_x 2] [group_y 3] [expr {[group_x 2] + $width}] [expr {[group_y 3] + $height}]]
dict for {group inst} $groups {
    if {[overlaps [group_box $group] $hub]} {
        lappend faults "u_group$group overlaps the hub slot"
    }
}
result slots $faults "3 by 3 grid, hub at ([um [lindex $hub 0]], [um [lindex $hub 1]])"

# Channels between facing partitions
set faults {}
set widths {}
foreach {west east} {0 1 1 2 3 4 5 6 6 7} {
    set gap [expr {[group_x $east] - [group_x $west] - $width}]
    lappend widths [um $gap]
    if {$gap <= 0 || $gap > round($max_channel * $dbu)} {
        lappend faults "u_group$west to u_group$east [um $gap] um"
    }
}
foreach {south north} {0 3 3 5 1 4 4 6} {
    set gap [expr {[group_y $north] - [group_y $south] - $height}]
    lappend widths [um $gap]
    if {$gap <= 0 || $gap > round($max_channel * $dbu)} {
        lappend faults "u_group$south to u_group$north [um $gap] um"
    }
}
result channels $faults "[lindex [lsort -real $widths] 0] to [lindex [lsort -real $widths] end] um, at most $max_channel"

# Strips
set west_strip [expr {[group_x 0] - [$die xMin]}]
set east_strip [expr {[$die xMax] - [group_x 2] - $width}]
set south_strip [expr {[group_y 0] - [$die yMin]}]
set faults {}
foreach name {west east} strip [list $west_strip $east_strip] {
    if {$strip < round($min_side_strip * $dbu)} {
        lappend faults "$name strip [um $strip] um, under $min_side_strip"
    }
}
if {$south_strip <= 0} {
    lappend faults "no south strip"
}
result strips $faults "west [um $west_strip], east [um $east_strip], south [um $south_strip] um"

# Vertical channels, for routing only
set vertical_channels {}
foreach {west east} {0 1 1 2 3 4 5 6 6 7} {
    lappend vertical_channels [list [expr {[group_x $west] + $width}] [group_y $west] [group_x $east] [expr {[group_y $west] + $height}]]
}
lappend vertical_channels [list [expr {[group_x 4] + $width}] [group_y 4] [lindex $hub 0] [expr {[group_y 4] + $height}]]
set faults {}
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    incr cells
    set box [$inst getBBox]
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach channel $vertical_channels {
        if {[overlaps $cell_box $channel]} {
            lappend faults "[$inst getName] at ([um [$box xMin]], [um [$box yMin]])"
            break
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach channel $vertical_channels {
        if {[overlaps $row_box $channel]} {
            lappend faults "row [$row getName] crosses a vertical channel"
            break
        }
    }
}
foreach channel $vertical_channels {
    lassign $channel x1 y1 x2 y2
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend faults "no hard placement blockage over the channel at ([um $x1], [um $y1])"
    }
}
result vertical_channels $faults "[llength $vertical_channels] channels free of rows and of $cells top cells, each under a hard blockage"

# Pins
proc lane_of {name} {
    if {[regexp {^lane_(valid|slot|sample)\[(\d+)\]$} $name -> field bit]} {
        return [expr {$bit / [dict get {valid 1 slot 2 sample 24} $field]}]
    }
    return -1
}
set lane_rows {0 0 0 1 1 2 2 2}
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
        set row_members [lindex $rows [lindex $lane_rows $lane]]
        set y1 [group_y [lindex $row_members 0]]
        if {$edge ne "west" || $centre_y < $y1 || $centre_y > $y1 + $height} {
            lappend faults "$name on the $edge edge at y [um $centre_y], not west beside group $lane"
        }
    } elseif {$name eq "epoch_strobe"} {
        if {$edge ne "west"} {
            lappend faults "$name on the $edge edge"
        }
    } elseif {[string match band_* $name]} {
        if {$edge ne "east" || $centre_y < [lindex $hub 1] || $centre_y > [lindex $hub 3]} {
            lappend faults "$name on the $edge edge at y [um $centre_y], not east beside the hub"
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
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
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

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
