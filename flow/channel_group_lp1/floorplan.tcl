# Floorplan of the recovered channel_group: the release outline, macros and
# taps, and the release pins

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
source flow/channel_group/views.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source flow/channel_group/timing.tcl

# Outline
# The outline is fixed, so that synthesis can't move the pins, the top's slot
# grid or its bump map. Its sizes are derived in the plan: a 2:1 core of
# whole sites and rows at 54% starting utilization by the cells that enter
# global placement (synthesized cells with their scan flops) and the macros,
# with a margin of four rows to the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054
set sites 2503
set rows 251
set margin [expr {4 * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]

# Start utilization, for the log
# Each scan flop is one site wider than the plain flop it replaces.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}
set scan_area [expr {$flops * 0.27 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, scan %.1f um2, macros %.1f um2, core %.3f x %.3f um, start utilization %.3f" \
    $cell_area $scan_area $macro_area $core_width $core_height \
    [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

# Macros
# The two delay-buffer register files stand side by side in the south-west,
# where the samples come in, their pin edges facing across a shared column of
# cells. The record memory stands on the south edge beside the configuration
# pins, which its pins face.
set halo 2.16
set column 16.2
set buffers [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {get_full_name $cell}]]
set record [get_full_name [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] 0]]
set buffer_master [[ord::get_db] findMaster fakeregfile_128x64]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]

place_macro -macro_name [lindex $buffers 0] -orientation MY \
    -location [list $core_llx $core_lly]
place_macro -macro_name [lindex $buffers 1] -orientation R0 \
    -location [list [expr {$core_llx + $buffer_width + $column}] $core_lly]
set record_x [expr {$core_llx + 2 * ($buffer_width + $column)}]
set record_x [expr {max($record_x, $core_llx + 0.4 * $core_width)}]
place_macro -macro_name $record -orientation R0 -location [list $record_x $core_lly]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Taps and rows
# Rows stop one halo short of every macro, and each piece of row ends in a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Routing layers
set_routing_layers -signal M2-M6 -clock M2-M6

# Pins
# The pins keep the shapes of the release 1.0 partition, read from its final
# DEF, so that the top's wires still end on them. A new placement of the pins
# would move them with the netlist.
set stream [open $::env(RELEASE_DEF)]
set text [read $stream]
close $stream
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> release_dbu
if {$release_dbu != $dbu} {
    error "floorplan: the release DEF has $release_dbu units per micron, the database $dbu"
}
regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text
set tech [[ord::get_db] getTech]
set copied 0
foreach {all name layer x1 y1 x2 y2 x y orient} [regexp -all -inline -- \
        {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;} $pins_text] {
    if {$orient ne "N"} {
        error "floorplan: release pin $name has orientation $orient"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: release pin $name is not a port of the netlist"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus PLACED
    incr copied
}
set ports [llength [$block getBTerms]]
if {$copied != $ports} {
    error "floorplan: $copied release pins for $ports ports"
}
puts "floorplan: $copied pins as in release 1.0"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
