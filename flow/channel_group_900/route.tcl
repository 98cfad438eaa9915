# Global and detailed routing of the 900 MHz channel_group, with repair and
# power recovery at global route, and filler cells

read_db $::env(STAGE_IN).odb
source flow/channel_group/corners.tcl
set ::clock_tree_built 1
source flow/channel_group/timing.tcl
source flow/channel_group/clock_nets.tcl
source $::env(LAYOUT_HOOKS)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Layers
# Trunk nets run on M5 and M6 and leaf nets below them on M2 to M4, so that
# the leaves leave the upper tracks to the trunk and to the samples that
# cross the register files on M6. Nothing routes above M6. Short trunk nets,
# such as a gate's output into the buffer beside it, are held to M5 and M6 by
# name too, or the router keeps them on the lower layers.
set_routing_layers -signal M2-M6 -clock M5-M6
keep_net_layers M2-M4 [lmap net [clock_nets leaf] {$net getName}]
keep_net_layers M5-M6 [lmap net [clock_nets trunk] {$net getName}]
set_global_routing_layer_adjustment M2-M6 0.25

# Global route
global_route -congestion_report_file $reports/7_congestion.rpt
estimate_parasitics -global_routing

# Power recovery
# Cells off the critical paths take smaller sizes and the RVT flavour, whose
# internal energy at TT is 16 to 26% below LVT. Flops, clock gates and the
# tree keep their flavour, so the clock latency and the port timing of the
# abstract stay, and hold cells are held as they are. Recovery keeps 10 ps
# of setup in hand and prices switching at a flat activity. It comes first,
# since a recovery behind a setup repair of the same session changes
# nothing.
set hold_names {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
        lappend hold_names [$inst getName]
    }
}
set hold_cells [get_cells $hold_names]
set_dont_touch $hold_cells

unset_dont_use [get_lib_cells */*_ASAP7_75t_R]
set_dont_use [get_lib_cells {*/SDF*_R */ICG*_R */DFF*_R */DHL*_R */DLL*_R */*x1p*_R */*xp*_R}]
set_power_activity -global -activity 0.2 -duty 0.5
repair_timing -recover_power 100 -setup_margin 10
set_dont_use [get_lib_cells */*_ASAP7_75t_R]
unset_dont_touch $hold_cells

# Repair
# Overflow stops the stage: detailed routing starts only from a clean global
# route. Hold repair takes the delay cells, as after the tree.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose
write_db [file dirname $::env(STAGE_OUT)]/7_global.odb
set stage 7_global
source flow/channel_group/stage_report.tcl

# Detailed route
# An M5 track that falls on a column of macro pins draws the router into
# vias on the pins, whose M4 then needs area patches that reach the supply
# bars inside the macro. A blockage over each pin column, taken off again
# after the route, keeps the access on M4.
set m5 [[[ord::get_db] getTech] findLayer M5]
set guards {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set column {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set box [$iterm getBBox]
            lappend column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set margin [expr {round(0.020 * $dbu)}]
    set left [expr {[tcl::mathfunc::min {*}[lmap box $column {lindex $box 0}]] - $margin}]
    set bottom [tcl::mathfunc::min {*}[lmap box $column {lindex $box 1}]]
    set right [expr {[tcl::mathfunc::max {*}[lmap box $column {lindex $box 2}]] + $margin}]
    set top [tcl::mathfunc::max {*}[lmap box $column {lindex $box 3}]]
    lappend guards [odb::dbObstruction_create $block $m5 $left $bottom $right $top]
}
detailed_route -top_routing_layer M6 -output_drc $reports/7_route_drc.rpt -verbose 1
foreach guard $guards {
    odb::dbObstruction_destroy $guard
}
set stream [open $reports/7_route_drc.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream
set antennas [check_antennas -report_file $reports/7_antenna.rpt]

# Filler cells
# Every gap in the rows is filled, with fillers of each cell's threshold
# flavour. Decap cells would be drawn in among wires that are already
# routed, so fill uses the plain filler cells alone. Taps stay where the
# floorplan put them.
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
set stream [open $reports/7_route_summary.rpt w]
puts $stream [format "router violations %7d" $violations]
puts $stream [format "antenna violations %6d" $antennas]
puts $stream [format "filler cells %12d" $fillers]
close $stream
