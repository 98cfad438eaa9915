# Placed layout of a hold chain netlist, with its estimated parasitics

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach group {SEQ INVBUF SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_FF_nldm_*.lib*]] 0]
}
read_verilog $::env(NETLIST)
link_design hold_chain

initialize_floorplan -die_area {0 0 60 30} -core_area {5 5 55 25} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# Cells
# The third flop's leaf buffer stands 30 um east of the first two flops'
# leaf, two buffers further down the tree, so that the second hop needs its
# hold buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x y} {
    clock_buffer 20 5.4 clock_leaf_a 10 10.8 clock_delay1 30 5.4 clock_delay2 36 5.4 clock_leaf_b 40 10.8
    hold1 6 5.4 f1 8 5.4 hold2 14 5.4 hold3 16 5.4 f2 18 10.8 hold4 24 10.8 f3 42 5.4
    scan_out_buffer 48 5.4 hold5 6 10.8 hold6 26 16.2 hold7 48 10.8 hold8 12 16.2
    d2_inverter 16 16.2 d3_gate 38 16.2
} {
    set inst [$block findInst $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT).spef
write_db $::env(OUT).odb
