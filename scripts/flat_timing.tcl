# Flat timing of the top with the partition's netlist in each of its
# instances, one mode and one corner a session

# Estimated wires of a placed top
# Run in the router with PLACED, before the top is routed: it writes the
# estimate as the top's SPEF and stops.
if {[info exists ::env(PLACED)]} {
    read_db $::env(PLACED)
    source $::env(LIBRARIES)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
    exit
}

set corner $::env(CORNER)
set mode $::env(MODE)
set role [dict get {SS slow FF fast TT typical} $corner]

# Kit and macro views of the corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# Netlists and parasitics
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design $::env(TOP)

set instances [get_cells -filter "ref_name == $::env(PARTITION)"]
if {![llength $instances]} {
    error "flat_timing: $::env(TOP) holds no $::env(PARTITION)"
}
if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
}
if {$::env(PARTITION_SPEF) ne ""} {
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $::env(PARTITION_SPEF)
    }
}

# Constraints
# With the top's tree built, clocks propagate and the port budgets count from
# the mean arrival, as at sign-off. Before that the clocks stay ideal, because
# the top's clock net is one unbuffered net and the timer can't propagate from
# the partitions' clock pins alone.
set SIGNOFF_MODE $mode
set SIGNOFF_CORNER $corner
set SIGNOFF_ROLE $role
set clock_tree_built [expr {$::env(TOP_TREE) eq "built"}]
read_sdc $::env(SDC)
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Slack
set report [open $::env(REPORT) w]
puts $report "flat timing of $::env(TOP), mode $mode, corner $corner, [llength $instances] partitions,\
    clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $::env(REPORT).setup
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $::env(REPORT).hold

# A register that no clock reaches is left out of the slack, so it fails too.
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
        incr unclocked
    }
}
set failed [expr {$unclocked > 0}]
set line [format "flat_timing: %-5s %-2s %d registers, %d without a clock" $mode $corner \
    [llength [all_registers -edge_triggered]] $unclocked]
puts $line
puts $report $line

foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set verdict [expr {$worst < 0 ? "FAIL" : "ok"}]
    if {$worst < 0} {
        incr failed
    }
    set line [format "flat_timing: %-5s %-2s %-5s wns %8.1f ps  tns %10.1f ps  %s" $mode $corner $check $worst $total $verdict]
    puts $line
    puts $report $line
}
close $report
if {$failed} {
    exit 1
}
