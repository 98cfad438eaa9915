# Timing and utilization reports

set reports $::env(REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/hold.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Longest paths, one for each endpoint: slack, cells on the path, start and end
set stream [open $reports/paths.rpt w]
puts $stream [format "%9s %6s  %s" slack cells "startpoint -> endpoint"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set cells 0
    foreach point [get_property $path_end points] {
        if {[[get_property $point pin] is_driver]} {
            incr cells
        }
    }
    puts $stream [format "%9.1f %6d  %s -> %s" [get_property $path_end slack] [expr {$cells - 1}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $stream
