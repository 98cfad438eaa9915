# Global and detailed routing of the top, with repair at global route and
# filler cells

read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
source flow/propagation_emulator/corners.tcl
source flow/channel_group/clock_nets.tcl
source flow/propagation_emulator/clock_arrival.tcl
source $::env(LAYOUT_HOOKS)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# Layers
# M8 and M9 carry the supply alone, and over the partitions only M7 is open.
# Clock trunk nets stay on M6 and M7 and leaf nets on M2 to M5, by name too,
# since the short ones would otherwise take the lower layers.
set_routing_layers -signal M2-M7 -clock M6-M7
keep_net_layers M2-M5 [lmap net [clock_nets leaf] {$net getName}]
keep_net_layers M6-M7 [lmap net [clock_nets trunk] {$net getName}]
set_global_routing_layer_adjustment M2-M7 0.25

# Global route and repair
# Overflow stops the stage: detailed routing starts only from a clean global
# route. Hold keeps 10 ps in hand, which covers the gap between the global
# route's estimate and sign-off's extraction on the hops between the early
# and late trees, where the derates act on the most unshared clock path: at
# 5 ps sign-off read 0.9 ps there. A margin of 20 ps padded every flop to
# flop path of the top and took 2,000 hold cells more than 5 ps. Slew is
# repaired with 40% in hand: one inverter's net that read clean here reached
# 177 ps against 90 in the sign-off extraction.
global_route -congestion_report_file $reports/5_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 40
repair_timing -setup -setup_margin 5
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells
repair_design -slew_margin 40
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose
write_db [file dirname $::env(STAGE_OUT)]/5_global.odb
set stage 5_global
source flow/channel_group/stage_report.tcl
source flow/propagation_emulator/clock_report.tcl

# Detailed route
detailed_route -top_routing_layer M7 -output_drc $reports/5_route_drc.rpt -verbose 1
set stream [open $reports/5_route_drc.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream
set antennas [check_antennas -report_file $reports/5_antenna.rpt]

# Filler cells, as in the partition: plain fillers of each threshold
# flavour, no decap cells among the routed wires, and the taps where the
# floorplan put them
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

set fillers 0
foreach inst [$block getInsts] {
    incr fillers [[$inst getMaster] isFiller]
}
set stream [open $reports/5_route_summary.rpt w]
puts $stream [format "router violations %7d" $violations]
puts $stream [format "antenna violations %6d" $antennas]
puts $stream [format "filler cells %12d" $fillers]
close $stream
