# Detailed placement of the top and its timing at the slow corner

read_db $::env(STAGE_IN).odb
source flow/propagation_emulator/libraries.tcl
source flow/propagation_emulator/timing.tcl

# Global placement leaves some cells over the partitions, and legalizing
# carries them tens of microns to the nearest rows, so repair runs again from
# the legal places.
# Without timing repair, the buffers that placement and repair_design put on
# the reset gating and the paths across the die left chains of small buffers,
# and the worst path missed by 52 ps. Timing repair takes most of them out
# again and sizes the rest. It leaves slew misses on nets that are not timed,
# the scan enable tree among them, so repair_design follows it.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

# Reports, ideal clocks
set reports $::env(REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/hold.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 1 -format end >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Paths into and out of the partitions
report_checks -path_delay max -to [get_cells u_group*] -group_path_count 10 -format end > $reports/partitions.rpt
report_checks -path_delay max -from [get_cells u_group*] -group_path_count 10 -format end >> $reports/partitions.rpt

# Longest paths, one for each endpoint
# Cells counts every driver after the start, buffers the buffers and
# inverters among them. The delay after the launch is split into logic, those
# buffers and the wires, and the distance runs from start to end in x plus y.
proc point_location {pin} {
    set block [ord::get_db_block]
    set inst [$pin instance]
    if {[get_full_name $inst] eq ""} {
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return [[sta::sta_to_db_inst $inst] getLocation]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set stream [open $reports/paths.rpt w]
puts $stream [format "%8s %5s %7s %8s %8s %8s %8s  %s" slack cells buffers logic_ps buffer_ps wire_ps dist_um "startpoint -> endpoint"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set cells -1
    set buffers 0
    set delays [dict create logic 0.0 buffer 0.0 wire 0.0]
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[$pin is_driver]} {
            incr cells
            set kind logic
            set cell [get_cells -quiet [get_full_name [$pin instance]]]
            if {[llength $cell]} {
                set lib_cell [get_lib_cells -of_objects $cell]
                if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                    set kind buffer
                    incr buffers
                }
            }
        } else {
            set kind wire
        }
        if {$cells > 0 || ($cells == 0 && $kind eq "wire")} {
            dict set delays $kind [expr {[dict get $delays $kind] + $arrival - $previous}]
        }
        set previous $arrival
    }
    set startpoint [get_property $path_end startpoint]
    set endpoint [get_property $path_end endpoint]
    lassign [point_location $startpoint] x1 y1
    lassign [point_location $endpoint] x2 y2
    puts $stream [format "%8.1f %5d %7d %8.1f %8.1f %8.1f %8.1f  %s -> %s" [get_property $path_end slack] $cells $buffers \
        [dict get $delays logic] [dict get $delays buffer] [dict get $delays wire] \
        [expr {double(abs($x2 - $x1) + abs($y2 - $y1)) / $dbu}] [get_full_name $startpoint] [get_full_name $endpoint]]
}
close $stream
