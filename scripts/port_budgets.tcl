# Port budgets of channel_group, measured on the routed top
# Flat timing at SS in functional mode, with the partition's netlist and SPEF
# in all eight instances. Each figure counts from the mean clock arrival at
# the instance's registers, midway between early and late as at sign-off. The
# net that crosses the pin counts to the top on both sides.

# Slow corner libraries and macro views
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# Netlists and parasitics
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design propagation_emulator

set instances {}
for {set group 0} {$group < 8} {incr group} {
    set cell [get_cells -quiet u_group$group]
    if {![llength $cell] || [get_property $cell ref_name] ne "channel_group"} {
        error "port_budgets: u_group$group is no channel_group"
    }
    lappend instances u_group$group
}
read_spef $::env(TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# Functional constraints with the tree built
set SIGNOFF_MODE func
set SIGNOFF_CORNER SS
set SIGNOFF_ROLE slow
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk_core] period]
sta::find_requireds

# Mean clock arrival by instance
# Macros are no sinks of the tree, so they are left out, as in the sign-off's mean.
set latencies {}
foreach pin [all_registers -edge_triggered -rise_clock clk_core -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
    if {![regexp {^(u_group\d)/} [get_full_name $pin] -> instance]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e6 || abs($late) > 1e6} {
        error "port_budgets: no clock at [get_full_name $pin]"
    }
    dict lappend latencies $instance [expr {($early + $late) / 2}]
}
set mean {}
foreach instance $instances {
    if {![dict exists $latencies $instance]} {
        error "port_budgets: no clocked register in $instance"
    }
    set times [dict get $latencies $instance]
    dict set mean $instance [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Latest arrival or earliest required time at a leaf pin, by edge, over the
# paths that clk_core launches
proc edge_times {pin what} {
    set times {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+)} [$path tag] -> clock] || $clock ne "clk_core"} continue
                set time [$path $what]
                if {abs($time) > 1.0} continue
                set time [sta::time_sta_ui $time]
                if {![dict exists $times $edge]} {
                    dict set times $edge $time
                } elseif {$what eq "arrival"} {
                    dict set times $edge [expr {max($time, [dict get $times $edge])}]
                } else {
                    dict set times $edge [expr {min($time, [dict get $times $edge])}]
                }
            }
            $paths finish
        }
    }
    return $times
}

# Leaf pins of the net through a hierarchical pin, inside or outside its instance
proc leaf_pins {hierarchical instance side} {
    set found {}
    set pins [$hierarchical connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_leaf]} continue
        set inside [string match $instance/* [get_full_name $pin]]
        if {$inside == ($side eq "inside")} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

# Time the top takes before an input pin: the latest arrival at the
# partition's loads on the net
proc input_time {hierarchical instance} {
    set worst ""
    foreach pin [leaf_pins $hierarchical $instance inside] {
        if {![$pin is_load]} continue
        foreach time [dict values [edge_times $pin arrival]] {
            if {$worst eq "" || $time > $worst} {
                set worst $time
            }
        }
    }
    return $worst
}

# Required time at an output pin over the top's paths: each top load's
# required time less the wire from the partition's driver to it
# The driver's own required time would also hold paths back into the partition.
proc output_required {hierarchical instance} {
    set driven {}
    foreach pin [leaf_pins $hierarchical $instance inside] {
        if {[$pin is_driver]} {
            set driven [edge_times $pin arrival]
        }
    }
    set worst ""
    foreach pin [leaf_pins $hierarchical $instance outside] {
        if {![$pin is_load]} continue
        set arrival [edge_times $pin arrival]
        dict for {edge required} [edge_times $pin required] {
            if {![dict exists $arrival $edge] || ![dict exists $driven $edge]} continue
            set time [expr {$required - ([dict get $arrival $edge] - [dict get $driven $edge])}]
            if {$worst eq "" || $time < $worst} {
                set worst $time
            }
        }
    }
    return $worst
}

# Worst figure of each port class over the instances
set classes {
    in_valid/slot/sample           in  {in_valid in_slot[*] in_sample[*]}
    in_epoch                       in  {in_epoch}
    rst_n                          in  {rst_n}
    cfg_req/write/addr/wdata/run   in  {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_run}
    scan_in                        in  {scan_in[*]}
    out_valid/band/sample          out {out_valid out_band[*] out_sample[*]}
    cfg_ack/rdata                  out {cfg_ack cfg_rdata[*]}
    scan_out                       out {scan_out[*]}
}
set rows {}
set detail {}
foreach {class direction ports} $classes {
    set worst ""
    set figures {}
    foreach instance $instances {
        set pins [get_pins -quiet [lmap port $ports { string cat $instance/ $port }]]
        if {![llength $pins]} {
            error "port_budgets: $class has no pin on $instance"
        }
        set own ""
        foreach pin $pins {
            if {$direction eq "in"} {
                set time [input_time $pin $instance]
                if {$time eq ""} continue
                set figure [expr {$time - [dict get $mean $instance]}]
            } else {
                set time [output_required $pin $instance]
                if {$time eq ""} continue
                set figure [expr {$period + [dict get $mean $instance] - $time}]
            }
            if {$own eq "" || $figure > $own} {
                set own $figure
            }
            if {$worst eq "" || $figure > [lindex $worst 0]} {
                set worst [list $figure $instance [get_full_name $pin]]
            }
        }
        lappend figures [expr {$own eq "" ? "-" : [format %.1f $own]}]
    }
    if {$worst eq ""} {
        error "port_budgets: no path through $class"
    }
    lappend rows [list $class $direction {*}$worst]
    lappend detail [list $class $figures]
}

# Report
set report [open $::env(REPORT) w]
puts $report "port budgets of channel_group in [file tail $::env(TOP_NETLIST)], func SS, clk_core period [format %.1f $period] ps"
puts $report ""
puts $report [format "%-30s %-4s %9s  %-9s %s" class dir "worst ps" instance pin]
foreach row $rows {
    lassign $row class direction figure instance pin
    set line [format "%-30s %-4s %9.1f  %-9s %s" $class $direction $figure $instance $pin]
    puts $report $line
    puts "port_budgets: $line"
}

puts $report ""
puts $report [format "%-30s %s" "mean clock arrival (ps)" [join [lmap instance $instances { format %9.1f [dict get $mean $instance] }] ""]]
puts $report [format "%-30s %s" "by instance (ps)" [join [lmap instance $instances { format %9s $instance }] ""]]
foreach row $detail {
    lassign $row class figures
    puts $report [format "%-30s %s" $class [join [lmap figure $figures { format %9s $figure }] ""]]
}
close $report
