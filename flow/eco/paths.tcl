# Slack of the ECO's new paths at one corner, on the sign-off extraction:
# the clip bits from the accumulators, the flags from the clip bits and from
# the register port's clear, and the register port's read of the flags

set corner $::env(CORNER)
set role [dict get {SS slow FF fast TT typical} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $::env(PARTITION_VIEWS)/channel_group_$role.lib
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set SIGNOFF_MODE func
set SIGNOFF_CORNER $corner
set SIGNOFF_ROLE $role
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set clip [get_cells u_band_combiner.east_clipped*]
set flags [get_cells u_band_combiner.saturated*]
set groups [list \
    "accumulator to clip bits" [get_cells u_band_combiner.accumulator*] $clip \
    "clip bits and output valid to flags" [get_cells {u_band_combiner.east_clipped* u_band_combiner.output_valid*}] $flags \
    "register port clear to flags" [get_cells u_register_port.*] $flags \
    "flags to register port read data" $flags [get_cells u_register_port.core_rdata*]]

set report [open $::env(REPORT) w]
puts $report "new paths of the ECO, mode func, corner $corner"
foreach {title from to} $groups {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} {
            error "eco paths: no $delay path for $title"
        }
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $report [format "%-38s %s slack %8.1f ps  %s -> %s" $title [dict get {max setup min hold} $delay] $slack $start $end]
    }
}
close $report
report_checks -from $clip -to $flags -path_delay max -format full_clock_expanded -digits 1 > $::env(REPORT).setup
report_checks -from [get_cells u_band_combiner.accumulator*] -to $clip -path_delay max -format full_clock_expanded -digits 1 >> $::env(REPORT).setup
report_checks -from $flags -to [get_cells u_register_port.core_rdata*] -path_delay max -format full_clock_expanded -digits 1 >> $::env(REPORT).setup
puts "eco paths: written [file tail $::env(REPORT)]"
