# Clock arrival at the sinks of the top's trees

# Register and partition clock pins below a tree cell or net, through
# buffers
proc tree_pins {root} {
    set block [ord::get_db_block]
    set inst [$block findInst $root]
    set pending [list [expr {$inst eq "NULL" ? [$block findNet $root] : [[$inst findITerm Y] getNet]}]]
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_clock_sink $iterm]} {
                lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            } else {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Early and late arrival of the rising core clock at a pin in a scene
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_arrival: no rising clk_core edge at $pin"
    }
    return [list $early $late]
}

# Midway arrival at every register of the core clock in a scene, by name,
# as sign-off takes the mean: partitions are left out
proc midway_arrivals {scene} {
    set found [dict create]
    foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] eq "channel_group"} {
            continue
        }
        lassign [clock_arrival [get_full_name $pin] $scene] early late
        dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
    return $found
}

# Mean midway arrival of the named pins less that of all registers
proc mean_offset {pins {scene slow}} {
    set arrivals [midway_arrivals $scene]
    set all [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [dict get $arrivals [string map {\\ {}} $pin]]}]
    }
    return [expr {$sum / [llength $pins] - $all}]
}
