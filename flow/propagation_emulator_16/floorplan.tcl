# Floorplan of the sixteen-channel top, with four partitions on a 2 by 2 grid
# and the hub in a column east of it

# Widths in um
set channel_width 10.0
set west_strip 20.0
set south_strip 20.0
# From the hub's synthesized cells, as derived in the plan
set hub_column 20.0
set partition_halo 1.0
set tap_distance 25.0
# Shorter row pieces get no tap
set min_row_width 14.0

# Partition origins move in steps of 0.192 um, a multiple of every track
# pitch from M4 to M7, so that the partitions' pins stay on the top's tracks.
set origin_step 0.192

# Slot (column, row) of each group, counted from the south-west corner
set group_slots {
    0 {0 0} 1 {1 0}
    2 {0 1} 3 {1 1}
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
source flow/propagation_emulator/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source flow/propagation_emulator/scan_swap.tcl
source flow/propagation_emulator/timing.tcl
set out_dir [file dirname $::env(STAGE_OUT)]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc to_um {units} {
    global dbu
    return [expr {double($units) / $dbu}]
}

proc step_up {units step} {
    return [expr {(($units + $step - 1) / $step) * $step}]
}

# Partitions and their size
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "channel_group"} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != [dict size $group_slots]} {
    error "floorplan: found [llength $partitions] channel_group instances, expected [dict size $group_slots]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]

# Grid
# A slot pitch is the partition plus one channel, rounded up to the origin
# step. The die adds the west strip and the hub column across, the second
# column pitch ending with the channel west of the hub, and the south strip
# below, with the north row at the top edge.
set step [to_dbu $origin_step]
set column_pitch [step_up [expr {$partition_width + [to_dbu $channel_width]}] $step]
set row_pitch [step_up [expr {$partition_height + [to_dbu $channel_width]}] $step]
set grid_x [step_up [to_dbu $west_strip] $step]
set grid_y [step_up [to_dbu $south_strip] $step]

# The die takes whole sites and rows, so the hub column and the sliver above
# the north row grow by less than a site and a row.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set hub_x [expr {$grid_x + 2 * $column_pitch}]
set die_width [step_up [expr {$hub_x + [to_dbu $hub_column]}] [$site getWidth]]
set die_height [step_up [expr {$grid_y + $row_pitch + $partition_height}] [$site getHeight]]

# The outline is fixed, as derived in the plan from the partition's fixed
# outline. A partition of another size stops the floorplan rather than move
# the pins and the bump map.
set fixed_die {335.124 170.370}
if {[to_dbu [lindex $fixed_die 0]] != $die_width || [to_dbu [lindex $fixed_die 1]] != $die_height} {
    error [format "floorplan: partition %.3f x %.3f um gives a die of %.3f x %.3f um, not the fixed %s" \
        [to_um $partition_width] [to_um $partition_height] [to_um $die_width] [to_um $die_height] $fixed_die]
}

proc slot_box {column row} {
    global grid_x grid_y column_pitch row_pitch partition_width partition_height
    set x [expr {$grid_x + $column * $column_pitch}]
    set y [expr {$grid_y + $row * $row_pitch}]
    return [list $x $y [expr {$x + $partition_width}] [expr {$y + $partition_height}]]
}

# Die and rows
# The core is the whole die. There is no ring, and the strips reach the pins.
set die [list 0 0 [to_um $die_width] [to_um $die_height]]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Signal layers, kept in the database for the later stages
# M8 and M9 carry the supply alone. Above M6 a partition lets only M7 across.
set_routing_layers -signal M2-M7 -clock M4-M7

# Partitions, fixed in their slots
foreach inst $partitions {
    if {![regexp {u_group(\d+)$} [$inst getName] -> group]} {
        error "floorplan: partition [$inst getName] has no group number"
    }
    lassign [slot_box {*}[dict get $group_slots $group]] x y
    place_macro -macro_name [$inst getName] -location [list [to_um $x] [to_um $y]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# Vertical channels, for routing only
# Their rows would be too short for taps, so the rows are cut at the channel's
# sides and a hard blockage covers it. The channels between the east column
# and the hub count too.
set vertical_channels {}
foreach row {0 1} {
    foreach column {0 1} {
        set west [slot_box $column $row]
        set east_x [expr {$column == 1 ? $hub_x : [lindex [slot_box 1 $row] 0]}]
        lappend vertical_channels [list [lindex $west 2] [lindex $west 1] $east_x [lindex $west 3]]
    }
}

# Rows that cross a channel keep their pieces on either side, if long enough
proc cut_rows_at {x1 y1 x2 y2} {
    global block min_row_width
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $x2 || [$box xMax] <= $x1 || [$box yMin] >= $y2 || [$box yMax] <= $y1} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set west_sites [expr {max(0, $x1 - [$box xMin]) / $site_width}]
        set east_x [expr {[$box xMin] + ((max(0, $x2 - [$box xMin]) + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {max(0, [$box xMax] - $east_x) / $site_width}]
        odb::dbRow_destroy $row
        if {$west_sites * $site_width >= [to_dbu $min_row_width]} {
            odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
        }
        if {$east_sites * $site_width >= [to_dbu $min_row_width]} {
            odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $site_width
        }
    }
}

cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $min_row_width
foreach channel $vertical_channels {
    cut_rows_at {*}$channel
}
foreach channel $vertical_channels {
    lassign $channel x1 y1 x2 y2
    create_blockage -region [list [to_um $x1] [to_um $y1] [to_um $x2] [to_um $y2]]
}

# Hub
# The band combiner is held to the hub column above the south strip. Left
# free in the 32-channel top, global placement put some of its cells over
# the partitions.
# Synthesis keeps the module's name on its registers alone. Its gates are
# found by their loads instead: a gate whose every load is in the hub or is a
# band output joins the hub, until no more gates do. Left out, the adder
# trees fell into the channels beside the hub, 60 um from their pins.
set hub_x1 $hub_x
set hub_y1 $grid_y
set hub_x2 $die_width
set hub_y2 $die_height
set hub_region [odb::dbRegion_create $block hub]
$hub_region setRegionType INCLUSIVE
odb::dbBox_create $hub_region $hub_x1 $hub_y1 $hub_x2 $hub_y2
set hub_members [dict create]
foreach inst [$block getInsts] {
    if {[string match u_band_combiner* [$inst getName]]} {
        dict set hub_members $inst 1
    }
}

proc feeds_hub {inst} {
    global hub_members
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {![string match band_* [$bterm getName]]} {
                return 0
            }
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $hub_members [$load getInst]]} {
                return 0
            }
        }
    }
    return 1
}

set grown 1
while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $hub_members $inst] || [$master isBlock] || [$master isSequential]} {
            continue
        }
        if {[feeds_hub $inst]} {
            dict set hub_members $inst 1
            set grown 1
        }
    }
}
foreach inst [dict keys $hub_members] {
    $hub_region addInst $inst
}
set hub_cells [dict size $hub_members]
set hub_area 0
foreach inst [dict keys $hub_members] {
    set master [$inst getMaster]
    incr hub_area [expr {[$master getWidth] * [$master getHeight]}]
}
set hub_area [expr {$hub_area / double($dbu * $dbu)}]

# Taps and end caps
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# The grid comes before the pins, which then keep clear of its straps
source flow/propagation_emulator/pdn.tcl
source flow/propagation_emulator/bumps.tcl
# Pins by edge, or, for a later revision, the release's pins copied from its
# DEF (RELEASE_DEF), so that the chip's wires end on them unchanged
if {[info exists ::env(RELEASE_DEF)] && $::env(RELEASE_DEF) ne ""} {
    source flow/propagation_emulator_900/pins.tcl
} else {
    source flow/propagation_emulator_16/pins.tcl
}

# Outline
set outline [list \
    [format "die %.3f x %.3f um, %.4f mm2" [to_um $die_width] [to_um $die_height] [expr {[to_um $die_width] * [to_um $die_height] / 1e6}]] \
    [format "partition %.3f x %.3f um" [to_um $partition_width] [to_um $partition_height]] \
    [format "channels %.3f um between columns, %.3f um between rows" [to_um [expr {$column_pitch - $partition_width}]] [to_um [expr {$row_pitch - $partition_height}]]] \
    [format "strips %.3f um west, %.3f um south" [to_um $grid_x] [to_um $grid_y]] \
    [format "hub column %.3f um, %.3f %.3f %.3f %.3f um, %d band combiner cells of %.1f um2 with their scan flops" [to_um [expr {$hub_x2 - $hub_x1}]] [to_um $hub_x1] [to_um $hub_y1] [to_um $hub_x2] [to_um $hub_y2] $hub_cells $hub_area] \
    "rows [llength [$block getRows]], taps [llength [get_cells -quiet TAP_*]]" \
    "bumps [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS at $bump_pitch um"]
file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report [join $outline \n]
close $report
puts [join $outline \n]

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
