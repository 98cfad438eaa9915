# Small databases for the top floorplan check, one that meets every target
# and one for each fault that the check must catch. Written to FIXTURE_DIR.
# The partitions are bare blocks of the fixed partition outline with no pins.

set platform $::env(PLATFORM_DIR)
set out_dir $::env(FIXTURE_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

set db [ord::get_db]
set tech [$db getTech]
set partition [odb::dbMaster_create [lindex [$db getLibs] end] channel_group]
$partition setWidth 137322
$partition setHeight 69930
$partition setType BLOCK
$partition setFrozen

# Netlist
set netlist [open $out_dir/fixture.v w]
puts $netlist "module propagation_emulator (clk_core, reg_req, epoch_strobe, \\lane_sample\[0\] , \\lane_sample\[150\] , \\band_sample\[0\] );"
puts $netlist "  input clk_core;\n  input reg_req;\n  input epoch_strobe;"
puts $netlist "  input \\lane_sample\[0\] ;\n  input \\lane_sample\[150\] ;\n  output \\band_sample\[0\] ;"
foreach group {0 1 2 3 4 5 6 7} {
    puts $netlist "  channel_group u_group$group ();"
}
puts $netlist "  BUFx2_ASAP7_75t_L u_hub_buffer (.A(reg_req), .Y(\\band_sample\[0\] ));"
puts $netlist "endmodule"
close $netlist
read_verilog $out_dir/fixture.v
link_design propagation_emulator

# Floorplan of the fixed outline, with 20.16 um strips and channels of
# 10.134 um (vertical) and 10.134 um
set die {0 0 472.446 250.29}
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set columns {20.16 167.616 315.072}
set row_y {20.16 100.224 180.288}
set slots {0 {0 0} 1 {1 0} 2 {2 0} 3 {0 1} 4 {1 1} 5 {0 2} 6 {1 2} 7 {2 2}}
dict for {group slot} $slots {
    lassign $slot column row
    place_macro -macro_name u_group$group -location [list [lindex $columns $column] [lindex $row_y $row]] -exact
    [$block findInst u_group$group] setPlacementStatus FIRM
}
foreach y $row_y {
    foreach x {157.482 304.938} {
        create_blockage -region [list $x $y [expr {$x + 10.134}] [expr {$y + 69.93}]]
    }
}

# Rows in the west strip, the hub and the south strip
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
foreach {name x y sites} {west 0 120000 300 hub 320490 120000 2000 south 0 10260 8000} {
    odb::dbRow_create $block row_$name $site $x $y R0 HORIZONTAL $sites 54
}
set buffer [$block findInst u_hub_buffer]
$buffer setLocation 340000 120000
$buffer setPlacementStatus PLACED

# Pins
place_pin -pin_name {lane_sample[0]} -layer M4 -location {0 50} -force_to_die_boundary
place_pin -pin_name {lane_sample[150]} -layer M4 -location {0 210} -force_to_die_boundary
place_pin -pin_name epoch_strobe -layer M4 -location {0 130} -force_to_die_boundary
place_pin -pin_name {band_sample[0]} -layer M4 -location {472.446 130} -force_to_die_boundary
place_pin -pin_name reg_req -layer M5 -location {240 0} -force_to_die_boundary
place_pin -pin_name clk_core -layer M5 -location {250 0} -force_to_die_boundary
set_routing_layers -signal M2-M7

# Supply mesh, one strap of each net on M8 and M9
foreach {name type offset} {VDD POWER 1200 VSS GROUND 5200} {
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$tech findLayer M9] [expr {$offset - 800}] 0 [expr {$offset + 800}] 250290 STRIPE
    odb::dbSBox_create $swire [$tech findLayer M8] 0 [expr {$offset - 800}] 472446 [expr {$offset + 800}] STRIPE
}
write_db $out_dir/good.odb

# Faults, each written alone and then undone
proc move_inst {name dx dy} {
    global block
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
}

move_inst u_group2 4000 0
move_inst u_group7 4000 0
write_db $out_dir/wide_channel.odb
move_inst u_group2 -4000 0
move_inst u_group7 -4000 0

proc turn_inst {name orient} {
    global block
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setPlacementStatus FIRM
}

turn_inst u_group5 MX
write_db $out_dir/mirrored.odb
turn_inst u_group5 R0

move_inst u_group3 147456 0
move_inst u_group4 -147456 0
write_db $out_dir/swapped_slots.odb
move_inst u_group3 -147456 0
move_inst u_group4 147456 0

$buffer setLocation 162000 40000
write_db $out_dir/cell_in_channel.odb
$buffer setLocation 340000 120000

place_pin -pin_name {band_sample[0]} -layer M5 -location {400 0} -force_to_die_boundary
write_db $out_dir/pin_side.odb
place_pin -pin_name {band_sample[0]} -layer M4 -location {472.446 130} -force_to_die_boundary

set_routing_layers -signal M2-M8
write_db $out_dir/signal_layer.odb
set_routing_layers -signal M2-M7

set die_box [$block getDieArea]
$block setDieArea [odb::Rect 0 0 [expr {[$die_box xMax] + 54}] [$die_box yMax]]
write_db $out_dir/wide_die.odb
