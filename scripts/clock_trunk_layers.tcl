# Layers of the routed clock trunk of a level (ROUTED), written to REPORT.
# The check fails where trunk wire stands on a layer other than the level's
# trunk layers: M5 and M6 in channel_group, M6 and M7 at the top.

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(ROUTED)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set level_layers {channel_group {M5 M6} propagation_emulator {M6 M7}}
if {![dict exists $level_layers [$block getName]]} {
    error "clock_trunk_layers.tcl: no trunk layers known for [$block getName]"
}
set trunk_layers [dict get $level_layers [$block getName]]

# Wire within this reach of a pin of its net is pin access: the via stack
# and the short stubs by which a tree cell's pin on M1, a macro pin on M4 or
# a port on M5 reaches the trunk.
set reach [expr {round(0.5 * $dbu)}]

# Clock network
# The walk starts at the ports whose nets carry a clock and goes through
# every cell whose output carries one too, buffers and clock gates alike.
# A net is a leaf if it reaches a register or a macro, and trunk otherwise.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set pending {}
foreach term [$block getBTerms] {
    if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        lappend pending [$term getNet]
    }
}
set kind [dict create]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $kind [$net getName]]} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![drives_clock $inst]} {
            set leaf 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    dict set kind [$net getName] [expr {$leaf ? "leaf" : "trunk"}]
}

# Wire by layer
# Each net's wire is taken shape by shape. Vias are left out; a shape within
# reach of one of the net's pins counts as access.
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc near_pin {shape boxes reach} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {[$shape xMin] >= $left - $reach && [$shape xMax] <= $right + $reach
                && [$shape yMin] >= $bottom - $reach && [$shape yMax] <= $top + $reach} {
            return 1
        }
    }
    return 0
}

set length [dict create]
set offenders [dict create]
set unrouted {}
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
dict for {name role} $kind {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set boxes [pin_boxes $net]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set microns [expr {max([$shape getDX], [$shape getDY]) / $dbu}]
        set part $role
        if {$role eq "trunk" && $layer ni $trunk_layers} {
            if {[near_pin $shape $boxes $reach]} {
                set part access
            } else {
                dict incr offenders $name
                dict set length $layer off [expr {[dict exists $length $layer off] ? [dict get $length $layer off] + $microns : $microns}]
            }
        }
        dict set length $layer $part [expr {[dict exists $length $layer $part] ? [dict get $length $layer $part] + $microns : $microns}]
    }
}

# Report
set trunk_count [llength [lsearch -all [dict values $kind] trunk]]
set leaf_count [llength [lsearch -all [dict values $kind] leaf]]
set lines [list "Clock trunk layers of [$block getName]" \
    "$trunk_count trunk nets and $leaf_count leaf nets. Pin access is wire within [expr {$reach / $dbu}] um of a pin of its net." "" \
    [format "%-6s %12s %12s %12s" layer "trunk um" "access um" "leaf um"]]
foreach layer [lsort [dict keys $length]] {
    set row [list $layer]
    foreach part {trunk access leaf} {
        lappend row [expr {[dict exists $length $layer $part] ? [dict get $length $layer $part] : 0.0}]
    }
    lappend lines [format "%-6s %12.1f %12.1f %12.1f" {*}$row]
}
lappend lines ""

set failures {}
foreach layer [lsort [dict keys $length]] {
    if {[dict exists $length $layer off]} {
        lappend failures [format "%.1f um of trunk wire on %s" [dict get $length $layer off] $layer]
    }
}
if {[dict size $offenders]} {
    lappend failures "trunk nets off [join $trunk_layers { and }]: [join [lrange [lsort [dict keys $offenders]] 0 9] {, }]"
}
if {[llength $unrouted]} {
    lappend failures "clock nets without wire: [join [lrange [lsort $unrouted] 0 9] {, }]"
}
if {![dict size $kind]} {
    lappend failures "no clock net found from the ports"
}
set carried [lmap layer [lsort [dict keys $length]] {
    expr {[dict exists $length $layer trunk] && [dict get $length $layer trunk] > 0 ? $layer : [continue]}
}]
if {[llength $failures]} {
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
} else {
    lappend lines "PASS clock trunk wire on [join $carried {, }] only"
}

set stream [open $::env(REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[llength $failures]} {
    error "clock_trunk_layers.tcl: [lindex $failures 0]"
}
