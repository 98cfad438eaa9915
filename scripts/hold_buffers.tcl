# Hold buffers of a routed layout, counted by the endpoints they serve

if {![info exists ::env(ROUTED)] || $::env(ROUTED) eq ""} {
    error "hold_buffers: ROUTED is not set"
}
if {![file readable $::env(ROUTED)]} {
    error "hold_buffers: database $::env(ROUTED) can't be read"
}
read_db $::env(ROUTED)
set block [ord::get_db_block]
set design [$block getName]
set scan_flops SDFH*
set clock_gates ICG*

# Inverters count as buffers in the walks, because repair and the scan
# chains use them as repeaters.
proc is_buffer {inst} {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]
        && ![string match INV* [$master getName]]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr inputs [expr {[$mterm getIoType] eq "INPUT"}]
        incr outputs [expr {[$mterm getIoType] eq "OUTPUT"}]
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Endpoint classes
# A macro input is a pin of a hard block: an SRAM in the partition, a
# partition at the top.
proc sink_class {iterm} {
    global scan_flops clock_gates
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return "macro input"
    }
    if {[string match $clock_gates [$master getName]]} {
        return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? "other" : "clock-gate enable"}]
    }
    if {[string match $scan_flops [$master getName]] && $pin eq "SI"} {
        return "scan hop"
    }
    if {[$master isSequential] && $pin eq "D"} {
        return "register data"
    }
    return other
}

# Owners at the top
# The input spine's stages follow its register names: pin_* are the pin
# registers, the rest the mid stage.
proc sink_owner {iterm} {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match u_group* $name]} {
        return "partition input"
    }
    foreach {pattern owner} {
        u_input_spine.pin_* "input spine pin stage"
        u_input_spine.* "input spine mid stage"
        u_band_combiner.* hub
        u_register_port.* "register port"
    } {
        if {[string match $pattern $name]} {
            return $owner
        }
    }
    return other
}

# Sinks of a buffer, through every buffer behind it
proc sinks {inst} {
    set pending [list [output_net $inst]]
    set seen [dict create]
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                lappend found [list port [$term getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_buffer [$iterm getInst]]} {
                lappend pending [output_net [$iterm getInst]]
            } else {
                lappend found [list pin $iterm]
            }
        }
    }
    return $found
}

# Count
set classes {"scan hop" "register data" "macro input" "output port" "clock-gate enable" other mixed}
set owners {"partition input" "input spine pin stage" "input spine mid stage" hub "register port" other mixed}
set top_level [expr {$design eq "propagation_emulator"}]
set class_count [dict create]
set owner_count [dict create]
set cross [dict create]
set details [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr total
    set kinds {}
    set places {}
    set pins {}
    set ends [sinks $inst]
    foreach end $ends {
        lassign $end type object
        if {$type eq "port"} {
            lappend kinds "output port"
            lappend places other
            continue
        }
        set kind [sink_class $object]
        lappend kinds $kind
        lappend places [sink_owner $object]
        if {$kind eq "other"} {
            lappend pins [[[$object getInst] getMaster] getName]/[[$object getMTerm] getName]
        }
    }
    set kinds [lsort -unique $kinds]
    set places [lsort -unique $places]
    if {![llength $ends]} {
        set class other
        set pins {"no load"}
    } elseif {[llength $kinds] > 1} {
        set class mixed
        set pins [list [join $kinds " + "]]
    } else {
        set class [lindex $kinds 0]
    }
    set owner [expr {[llength $places] > 1 ? "mixed" : [llength $places] ? [lindex $places 0] : "other"}]
    if {$class in {other mixed}} {
        foreach pin [lsort -unique $pins] {
            dict incr details "class $class: $pin"
        }
    }
    if {$top_level && $owner eq "mixed"} {
        dict incr details "owner mixed: [join $places { + }]"
    }
    dict incr class_count $class
    dict incr owner_count $owner
    dict incr cross "$class|$owner"
}

# Tables
proc table {title names counts total} {
    set lines [list [format "%-24s %7s %7s" $title buffers share]]
    set sum 0
    foreach name $names {
        set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        incr sum $count
        lappend lines [format "%-24s %7d %6.1f%%" $name $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
    }
    lappend lines [format "%-24s %7d" "total hold*" $total]
    if {$sum != $total} {
        error "hold_buffers: the $title table holds $sum buffers of $total"
    }
    return $lines
}

set lines [list "Hold buffers of $design in $::env(ROUTED), by the endpoints behind them" ""]
lappend lines {*}[table class $classes $class_count $total]
if {$top_level} {
    lappend lines "" {*}[table owner $owners $owner_count $total]
}
set report_lines $lines
if {$top_level} {
    lappend report_lines "" [format "%-20s %-24s %7s" class owner buffers]
    foreach class $classes {
        foreach owner $owners {
            if {[dict exists $cross "$class|$owner"]} {
                lappend report_lines [format "%-20s %-24s %7d" $class $owner [dict get $cross "$class|$owner"]]
            }
        }
    }
}
if {[dict size $details]} {
    lappend report_lines "" "Buffers of class other by the pins they reach, and the mixed ones by what they mix"
    foreach {detail count} [lsort -stride 2 -index 1 -integer -decreasing $details] {
        lappend report_lines [format "%7d  %s" $count $detail]
    }
}

foreach line $lines {
    puts "hold_buffers: $line"
}
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set stream [open $::env(REPORT) w]
    puts $stream [join $report_lines \n]
    close $stream
}
