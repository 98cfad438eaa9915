# Path classes of a placed level at the slow corner, for the placement study
# of a speed grade
# Reads STAGE_IN.odb, the functional SDC (SDC) at SS with its derates and
# wires estimated from the placement, and sorts the setup paths of every
# endpoint within MARGIN_PS (default 100) of failing into classes by the
# unit of their start and end: the first level of the instance name with its
# index taken off (u_config, g_section, u_group3), a port by its name, or a
# partition pin by the partition and the pin. Each class gives its count of
# endpoints, its failing endpoints, its worst slack, the cells on its worst
# path and the most on any of its paths, and its worst path's ends.
# LEVEL is partition or top; a top reads the partition's slow view from
# PARTITION_VIEWS. The report goes to REPORT. The script fails when the
# database has no clock, no path is found, or a class can't be named.

read_db $::env(STAGE_IN).odb
set level $::env(LEVEL)
set margin [expr {[info exists ::env(MARGIN_PS)] ? double($::env(MARGIN_PS)) : 100.0}]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        if {$vt eq "SLVT" && $group eq "SEQ"} {
            continue
        }
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
switch -- $level {
    partition {
        foreach macro {fakeregfile_128x64 fakeram_256x64} {
            read_liberty $lib_dir/$macro.lib
        }
    }
    top {
        read_liberty $::env(PARTITION_VIEWS)/channel_group_slow.lib
    }
    default {
        error "path_classes: LEVEL is '$level'; expected partition or top"
    }
}

set SIGNOFF_MODE func
set SIGNOFF_CORNER SS
set SIGNOFF_ROLE slow
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![llength [all_clocks]]} {
    error "path_classes: the constraints define no clock"
}
estimate_parasitics -placement

# Unit of a path's start or end
proc unit_of {pin} {
    set inst [get_property $pin instance]
    set inst_name [expr {$inst eq "" ? "" : [get_full_name $inst]}]
    if {$inst_name eq ""} {
        # a port
        regsub {\[[0-9]+\]$} [get_full_name $pin] {} name
        return "port:$name"
    }
    set lib_cell [get_lib_cells -quiet -of_objects $inst]
    set cell_name [expr {[llength $lib_cell] ? [get_name $lib_cell] : ""}]
    if {$cell_name eq "channel_group"} {
        # a partition pin, named by the pin without its index
        regsub {\[[0-9]+\]$} [get_name [get_property $pin liberty_port]] {} pin_name
        return "$inst_name/$pin_name"
    }
    set first [lindex [split $inst_name .] 0]
    regsub -all {\[[0-9]+\]} $first {} first
    if {$first eq ""} {
        error "path_classes: no unit in '$inst_name'"
    }
    return $first
}

set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max [expr {$margin}]]
if {![llength $ends]} {
    error "path_classes: no setup path within $margin ps of failing"
}

set classes [dict create]
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set cells -1
    foreach point [get_property $path_end points] {
        if {[[get_property $point pin] is_driver]} {
            incr cells
        }
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set key [list [unit_of $start] [unit_of $end]]
    if {![dict exists $classes $key]} {
        dict set classes $key [dict create count 0 failing 0 worst 1e9 cells 0 most 0 start "" end ""]
    }
    set class [dict get $classes $key]
    dict incr class count
    if {$slack < 0} {
        dict incr class failing
    }
    if {$cells > [dict get $class most]} {
        dict set class most $cells
    }
    if {$slack < [dict get $class worst]} {
        dict set class worst $slack
        dict set class cells $cells
        dict set class start [get_full_name $start]
        dict set class end [get_full_name $end]
    }
    dict set classes $key $class
}

# Classes by worst slack
set order [lsort -real -index 1 [lmap key [dict keys $classes] {list $key [dict get $classes $key worst]}]]
set stream [open $::env(REPORT) w]
set failing 0
foreach key [dict keys $classes] {
    incr failing [dict get $classes $key failing]
}
puts $stream "# Setup path classes at SS, wires from the placement: [llength $ends] endpoints within $margin ps, $failing failing"
puts $stream [format "%-26s %-26s %6s %6s %8s %5s %5s  %s" start end count fail worst_ps cells most "worst path"]
foreach item $order {
    lassign [lindex $item 0] from to
    set class [dict get $classes [lindex $item 0]]
    puts $stream [format "%-26s %-26s %6d %6d %8.1f %5d %5d  %s -> %s" $from $to [dict get $class count] \
        [dict get $class failing] [dict get $class worst] [dict get $class cells] [dict get $class most] \
        [dict get $class start] [dict get $class end]]
}
close $stream
puts "path_classes: [dict size $classes] classes, [llength $ends] endpoints, $failing failing"
