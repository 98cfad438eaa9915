# Timing, limits, area and cells of a layout stage, named after its
# database unless the caller sets stage

set reports $::env(REPORTS)
if {![info exists stage]} {
    set stage [file tail $::env(STAGE_OUT)]
}
file mkdir $reports

set cells 0
set cell_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set stream [open $reports/${stage}_summary.rpt w]
puts $stream [format "setup wns ps  %9.2f" [worst_slack -max]]
puts $stream [format "setup tns ps  %9.2f" [total_negative_slack -max]]
puts $stream [format "hold wns ps   %9.2f" [worst_slack -min]]
puts $stream [format "slew misses   %9d" [sta::max_slew_violation_count]]
puts $stream [format "load misses   %9d" [sta::max_capacitance_violation_count]]
puts $stream [format "cells         %9d" $cells]
puts $stream [format "cell area um2 %9.1f" $cell_area]
close $stream

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
report_clock_skew > $reports/${stage}_clock.rpt
report_clock_latency >> $reports/${stage}_clock.rpt
