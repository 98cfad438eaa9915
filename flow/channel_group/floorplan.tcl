# Floorplan of channel_group: outline, macros, taps and pins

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
# The samples enter on M6, which crosses the register files. The results
# leave on the east edge, and the clock, reset, configuration and scan pins
# stand on the south edge, the configuration bus next to the record memory.
proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}
set_io_pin_constraint -pin_names [port_names {in_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {out_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {cfg_*}] \
    -region bottom:[expr {$record_x - 24.0}]-[expr {$record_x - 1.0}]
set_io_pin_constraint -pin_names [port_names {clk_core rst_n scan_*}] -region bottom:*
place_pins -hor_layers M6 -ver_layers M5

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
