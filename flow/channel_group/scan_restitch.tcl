# Scan chains stitched again along the built clock tree
# A hop between flops on one leaf buffer shares the whole clock path, so it
# needs no hold buffer; a hop between two leaves carries their skew and the
# derates of the paths below their common point. Each chain therefore takes
# its flops leaf by leaf: leaves in columns 20 um wide from west to east,
# upwards in even columns and downwards in odd ones, and the flops of a leaf
# in nearest-neighbour order from where the chain came in. The procs take a
# chain's scan_in and scan_out ports and its flops; the membership of chains
# stays with the caller.

# Repair puts buffers and inverter pairs on scan nets
proc restitch_is_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}
}

proc restitch_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Net that brings a scan input to the first flop, past port buffers
proc restitch_head {port} {
    set net [$port getNet]
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[restitch_is_buffer $inst]} {
                set next [[restitch_output $inst] getNet]
            }
        }
        if {$next eq "NULL"} {
            error "scan_restitch: no scan flop behind [$port getName]"
        }
        set net $next
    }
}

# Input pin that takes the last flop's output towards a scan output. The walk
# back from the port stops at the first buffer whose input net has other
# loads: repair may share a buffer between the scan output and the last
# flop's own fan-out, and that buffer must stay on the flop.
proc restitch_tail {port} {
    set net [$port getNet]
    while {1} {
        set driver [restitch_driver $net]
        if {$driver eq "NULL"} {
            error "scan_restitch: [$port getName] has no driver"
        }
        set inst [$driver getInst]
        if {![restitch_is_buffer $inst]} {
            error "scan_restitch: [$port getName] is driven by [$inst getName], not a buffer"
        }
        set input [$inst findITerm A]
        set input_net [$input getNet]
        set source [restitch_driver $input_net]
        set loads [expr {[llength [$input_net getITerms]] - ($source eq "NULL" ? 0 : 1) + [llength [$input_net getBTerms]]}]
        if {$source eq "NULL" || $loads > 1 || [string match SDFH* [[[$source getInst] getMaster] getName]]} {
            return $input
        }
        set net $input_net
    }
}

proc restitch_leaf {inst} {
    set driver [restitch_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL"} {
        return ""
    }
    [$driver getInst] getName
}

# Flops of one chain in leaf order
proc restitch_order {flops column_um} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set column [expr {int($column_um * $dbu)}]
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [restitch_leaf $inst] $inst
    }
    set keys {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set strip [expr {int($x) / $column}]
        lappend keys [list $strip [expr {$strip % 2 ? -$y : $y}] $leaf]
    }
    set keys [lsort -real -index 1 $keys]
    set keys [lsort -integer -index 0 $keys]

    set order {}
    set here_x 0
    set here_y 0
    foreach key $keys {
        set left [dict get $leaves [lindex $key 2]]
        while {[llength $left]} {
            set best 0
            set distance inf
            set index 0
            foreach inst $left {
                lassign [$inst getLocation] x y
                set gap [expr {abs($x - $here_x) + abs($y - $here_y)}]
                if {$gap < $distance} {
                    set distance $gap
                    set best $index
                }
                incr index
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $inst
            lassign [$inst getLocation] here_x here_y
        }
    }
    return [list $order [dict size $leaves]]
}

# Ends of the chains, found before any chain is taken apart
proc restitch_ends {chains} {
    set block [ord::get_db_block]
    set ends [dict create]
    foreach chain $chains {
        dict set ends $chain [list [restitch_head [$block findBTerm "scan_in\[$chain\]"]] \
            [restitch_tail [$block findBTerm "scan_out\[$chain\]"]]]
    }
    return $ends
}

# Connect one chain, between its ends, in the given order. end_patterns name
# flops that may not end a chain; the last other flop moves to the end
# instead.
proc restitch_chain {ends order end_patterns} {
    set block [ord::get_db_block]
    set last [expr {[llength $order] - 1}]
    while {$last >= 0} {
        set name [string map {\\ {}} [[lindex $order $last] getName]]
        set barred 0
        foreach pattern $end_patterns {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            break
        }
        incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    lassign $ends head tail
    set net $head
    set same_leaf 0
    set previous ""
    foreach inst $order {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $net
        set leaf [restitch_leaf $inst]
        if {$leaf eq $previous} {
            incr same_leaf
        }
        set previous $leaf
        set net [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
    return $same_leaf
}

# Buffers that fed only scan inputs are left without loads
proc restitch_sweep {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![restitch_is_buffer $inst]} {
                continue
            }
            set output [restitch_output $inst]
            set net [$output getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                continue
            }
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                incr removed
                set found 1
            }
        }
    }
    return $removed
}
