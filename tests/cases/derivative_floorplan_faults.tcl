# Spoiled copies of the sixteen-channel top's placed database, one fault
# each, written to FIXTURE_DIR beside good.odb

set out_dir $::env(FIXTURE_DIR)
read_db $out_dir/good.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

# Same layout as DEF, for the check's other input
write_def $out_dir/good.def

# Faults, each written alone and then undone
proc move_inst {name dx dy} {
    global block
    set inst [$block findInst $name]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
}

# South by two origin steps, into the halo above the horizontal channel
move_inst u_group3 0 [dbu -0.384]
write_db $out_dir/moved_partition.odb
move_inst u_group3 0 [dbu 0.384]

# The east column moves east by 2.688 um, so both channels between the
# columns widen to 12.822 um and the pitch no longer holds. Their blockages
# are widened along, as a floorplan of that pitch would draw them.
proc widen_blockages {x_max dx} {
    global block
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == $x_max} {
            set region [list [$box xMin] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]]
            odb::dbBlockage_destroy $blockage
            [odb::dbBlockage_create $block {*}$region] setMaxDensity 0
        }
    }
}

set east_x [lindex [[$block findInst u_group1] getLocation] 0]
foreach group {u_group1 u_group3} {
    move_inst $group [dbu 2.688] 0
}
widen_blockages $east_x [dbu 2.688]
write_db $out_dir/wide_channel.odb
foreach group {u_group1 u_group3} {
    move_inst $group [dbu -2.688] 0
}
widen_blockages [expr {$east_x + [dbu 2.688]}] [dbu -2.688]

# A mirror turns the partition about its origin, so it is put back on its
# slot's corner.
set inst [$block findInst u_group2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_db $out_dir/mirrored.odb
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM

set inst [$block findInst u_group1]
$inst setPlacementStatus PLACED
write_db $out_dir/unfixed.odb
$inst setPlacementStatus FIRM

[$block findInst u_group3] rename u_group4
write_db $out_dir/missing_partition.odb
[$block findInst u_group4] rename u_group3

# Cells taken from the top's own logic and from the hub
set logic_cell ""
set hub_cell ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set name [$inst getName]
    if {$hub_cell eq "" && [string match u_band_combiner* $name]} {
        set hub_cell $inst
    } elseif {$logic_cell eq "" && ![string match u_band_combiner* $name] && ![string match TAP_* $name]} {
        set logic_cell $inst
    }
}

# Into the channel between u_group0 and u_group1
lassign [$logic_cell getLocation] x y
$logic_cell setLocation [dbu 160.0] [dbu 40.23]
write_db $out_dir/cell_in_channel.odb
$logic_cell setLocation $x $y

# Into the west strip
lassign [$hub_cell getLocation] x y
$hub_cell setLocation [dbu 5.0] [dbu 40.23]
write_db $out_dir/hub_cell_outside.odb
$hub_cell setLocation $x $y

set site [[lindex [$block getRows] 0] getSite]
set row [odb::dbRow_create $block fault_row $site [dbu 157.5] [dbu 120.69] R0 HORIZONTAL 148 [$site getWidth]]
write_db $out_dir/row_in_channel.odb
odb::dbRow_destroy $row

# The blockage over the channel between u_group3 and the hub column
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [dbu 304.938] && [$box yMin] == [dbu 100.224]} {
        set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
        break
    }
}
write_db $out_dir/no_blockage.odb
[odb::dbBlockage_create $block {*}$region] setMaxDensity 0

proc pin_box {name} {
    global block
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc place_back {name saved} {
    global dbu
    lassign $saved layer x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0 / $dbu}]
    set y [expr {($y1 + $y2) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

set saved [pin_box {band_valid[0]}]
place_pin -pin_name {band_valid[0]} -layer M5 -location {250.0 0.0} -force_to_die_boundary
write_db $out_dir/band_pin_south.odb
place_back {band_valid[0]} $saved

# Lane 0 beside the north row
set saved [pin_box {lane_valid[0]}]
place_pin -pin_name {lane_valid[0]} -layer M4 -location {0.0 150.0} -force_to_die_boundary
write_db $out_dir/lane_pin_row.odb
place_back {lane_valid[0]} $saved

set max_level [$block getMaxRoutingLayer]
$block setMaxRoutingLayer 8
write_db $out_dir/signal_layer.odb
$block setMaxRoutingLayer $max_level

# Die grown north, where no pin stands: by one row, then past the area goal
# (aspect still 1.807), then past the aspect range
set die [$block getDieArea]
foreach {name rise} {taller_die 0.27 over_area 15.12 low_aspect 27.0} {
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [dbu $rise]}]]
    write_db $out_dir/$name.odb
}
$block setDieArea $die
