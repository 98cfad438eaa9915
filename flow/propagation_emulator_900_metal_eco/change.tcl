# Metal change of the spare top: the ID's bit 0 reads 1
# The register port's read multiplexer folded the ID's constant 0 into the
# next state of core_rdata[0]. The change ORs in the term that the constant 1
# gives, finish & ~access_write & top_select & (access_offset[1:0] == 0),
# built from five gates of the spare module nearest the register:
#   a = NAND2(~offset[0], ~offset[1])       offset[1:0] != 0
#   b = NAND2(~access_write, top_select)
#   k = NOR2(a, b)
#   y = AOI22(finish, k, d_old, d_old)
#   d = INV(y)                              d_old | finish & k
# finish comes last, since it carries the partitions' acknowledge. The nets
# are found from their synthesis names, which the layout keeps for the
# drivers that synthesis made, and each is checked by its driver.

read_db $::env(STAGE_IN).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
    puts "metal_change: $message"
    exit 1
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc master_of {net} {
    set out [driver $net]
    if {$out eq "NULL"} {
        return ""
    }
    return [[[$out getInst] getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The nets that carry the same signal as root: root and every net behind
# buffers from it
proc copies {root} {
    set found [list $root]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $inst]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend found [$pin getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Root of a buffered net
proc root_of {net} {
    while {1} {
        set out [driver $net]
        if {$out eq "NULL" || ![is_repeater [$out getInst]]} {
            return $net
        }
        set net [[[$out getInst] findITerm A] getNet]
    }
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

# Signals
set register [$block findInst {u_register_port.core_rdata\[0\]$_DFFE_PP_}]
if {$register eq "NULL"} {
    fail "no register core_rdata\[0\]"
}
set d_old [[$register findITerm D] getNet]
if {[$d_old getName] ne "_06991_" || ![string match AO32* [master_of $d_old]]} {
    fail "core_rdata\[0\] is fed by [$d_old getName] ([master_of $d_old]), not the AO32 output _06991_"
}
set signals [dict create]
foreach {signal name flop pin} {
    offset0_n _00041_ {u_register_port.access_offset\[0\]$_DFFE_PP_} QN
    offset1_n _00042_ {u_register_port.access_offset\[1\]$_DFFE_PP_} QN
    write_n _01595_ {u_register_port.access_write$_DFFE_PP_} QN
} {
    set net [find_net $name]
    set inst [$block findInst $flop]
    if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] ne $net} {
        fail "$name is not $flop/$pin"
    }
    dict set signals $signal $net
}

# top_select is the AND of the target and upper offset decodes, and finish
# the inverse of the hold term that the next-state AO32 takes beside the
# register's own output.
set select [find_net _02620_]
if {![string match AND4* [master_of $select]]} {
    fail "_02620_ is driven by [master_of $select], not the AND4 of top_select"
}
dict set signals select $select
set finish [find_net _06990_]
set finish_driver [[driver $finish] getInst]
if {![string match INV* [[$finish_driver getMaster] getName]]} {
    fail "_06990_ is driven by [[$finish_driver getMaster] getName], not an inverter"
}
set hold_root [root_of [[$finish_driver findITerm A] getNet]]
set old_driver [[driver $d_old] getInst]
set hold_seen 0
set finish_seen 0
foreach pin {A1 A2 A3 B1 B2} {
    set root [root_of [[$old_driver findITerm $pin] getNet]]
    if {$root eq $hold_root} {
        incr hold_seen
    }
    if {$root eq $finish} {
        incr finish_seen
    }
}
if {!$hold_seen || !$finish_seen} {
    fail "the next state of core_rdata\[0\] does not take finish ($finish_seen) and its inverse ($hold_seen)"
}
dict set signals finish $finish

# Spare module nearest the register with its members unused
set members {nand2_0 nand2_1 nor2_0 aoi22_0 inv_0}
lassign [$register getLocation] register_x register_y
set best {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_nand2_0$} [$inst getName] -> module]} {
        continue
    }
    set unused 1
    foreach member $members {
        set cell [$block findInst ${module}_$member]
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                set unused 0
            }
        }
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$unused && ($best eq {} || $distance < [lindex $best 1])} {
        set best [list $module $distance]
    }
}
if {$best eq {}} {
    fail "no spare module is free"
}
set module [lindex $best 0]
set tie_net [$block findNet ${module}_tie]
puts [format "metal_change: module %s, %.1f um from core_rdata\[0\]" $module [expr {[lindex $best 1] / double($dbu)}]]

# Tap of each signal
# Every net that is changed is routed again on M1 to M4 alone, so each
# signal is taken from the copy nearest the module whose wiring stays below
# M5 already. The other copies keep their wires.
proc top_routing_layer {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set top 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getTopLayer] getRoutingLevel]
        } else {
            set layer [[$shape getTechLayer] getRoutingLevel]
        }
        set top [expr {max($top, $layer)}]
    }
    return $top
}

proc nearest_pin {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

lassign [[$block findInst ${module}_nand2_0] getLocation] module_x module_y
set taps [dict create]
dict for {signal root} $signals {
    set best {}
    foreach net [copies $root] {
        if {[top_routing_layer $net] > 4} {
            continue
        }
        set distance [nearest_pin $net $module_x $module_y]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq {}} {
        fail "every copy of $signal ([$root getName]) reaches M5 or above"
    }
    dict set taps $signal [lindex $best 0]
    puts [format "metal_change: %s from %s, %.1f um from the module" $signal [[lindex $best 0] getName] \
        [expr {[lindex $best 1] / double($dbu)}]]
}
if {[top_routing_layer $d_old] > 4} {
    fail "[$d_old getName] reaches M5 or above"
}
if {[top_routing_layer $tie_net] > 4} {
    fail "[$tie_net getName] reaches M5 or above"
}

# Connections
proc member {name} {
    set inst [$::block findInst ${::module}_$name]
    $inst setDoNotTouch 0
    return $inst
}

proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

$tie_net setDoNotTouch 0
foreach name {a b k y d} {
    set net_$name [odb::dbNet_create $block ${module}_eco_$name]
}
set nand_offset [member nand2_0]
set nand_select [member nand2_1]
set nor_term [member nor2_0]
set aoi [member aoi22_0]
set inverter [member inv_0]
hook $nand_offset A [dict get $taps offset0_n]
hook $nand_offset B [dict get $taps offset1_n]
hook $nand_offset Y $net_a
hook $nand_select A [dict get $taps write_n]
hook $nand_select B [dict get $taps select]
hook $nand_select Y $net_b
hook $nor_term A $net_a
hook $nor_term B $net_b
hook $nor_term Y $net_k
hook $aoi A1 [dict get $taps finish]
hook $aoi A2 $net_k
hook $aoi B1 $d_old
hook $aoi B2 $d_old
hook $aoi Y $net_y
hook $inverter A $net_y
hook $inverter Y $net_d
hook $register D $net_d
foreach inst [list $nand_offset $nand_select $nor_term $aoi $inverter] {
    $inst setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# Nets to route again
set changed [list $tie_net $d_old $net_a $net_b $net_k $net_y $net_d]
foreach net [dict values $taps] {
    lappend changed $net
}
set changed [lsort -unique $changed]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set list [open $::env(STAGE_OUT).nets w]
foreach net $changed {
    puts $list [$net getName]
}
close $list
puts "metal_change: [llength $changed] nets to route: [lmap net $changed {$net getName}]"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
