# Core clock at the partitions and at the two register trees, by scene
# Port registers are those of the early tree. Offsets are midway arrivals
# less the mean of all registers, as sign-off's port skew takes them.

set stream [open $reports/${stage}_clock_tree.rpt w]
set partition_names [lmap cell [get_cells -filter "ref_name == channel_group" u_group*] {string cat [get_full_name $cell]/clk_core}]
set early_names [tree_pins clock_early]
set late_names [tree_pins clock_late]
puts $stream [format "%-6s %-28s %-24s %-24s %s" scene "partition pins, late ps" "late tree, late ps" "early tree, late ps" "port registers from mean ps"]
foreach scene {slow fast} {
    set columns {}
    foreach names [list $partition_names $late_names $early_names] {
        set values [lmap pin $names {lindex [clock_arrival $pin $scene] 1}]
        lappend columns [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set arrivals [midway_arrivals $scene]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set offsets [lmap pin $early_names {expr {[dict get $arrivals [string map {\\ {}} $pin]] - $mean}}]
    lappend columns [format "%.1f to %.1f, mean %.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
        [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
    puts $stream [format "%-6s %-28s %-24s %-24s %s" $scene {*}$columns]
}
set worst 0.0
foreach pin [concat $partition_names $late_names $early_names [tree_pins clk_reg]] {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
    }
}
puts $stream [format "worst clock pin slew %.1f ps at %s" $worst [string map {\\ {}} $worst_pin]]
close $stream
