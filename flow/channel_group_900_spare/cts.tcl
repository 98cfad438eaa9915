# Clock tree of the spare base of the 900 MHz channel_group, with timing and
# hold repair behind it

read_db $::env(STAGE_IN).odb
source flow/channel_group/corners.tcl
source flow/channel_group/timing.tcl
source flow/channel_group/clock_nets.tcl
source $::env(LAYOUT_HOOKS)

# Trunk layers
# Clock nets that reach no register or macro run on M5 and M6, so the
# trunk estimates and routes use the low-resistance layers.
set_routing_layers -signal M2-M6 -clock M5-M6

# Macro clock pins
# The tree builder would put the memories on a tree of their own, clocked
# apart from their registers. Their clock pins come off before the tree and
# hang on the register tree after it. A write or record clock that passes a
# clock gate keeps its gate: the gate comes off the tree instead and is hung
# on it after the tree in the same way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_roots [dict create]
set macro_pins [dict create]
set gate_roots [dict create]
set gate_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![get_property $pin is_clock]} {
            continue
        }
        # A macro clock gate drives macro clock pins alone, unlike the
        # datapath gate ahead of the whole tree.
        set gate NULL
        set macros_only 1
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                if {[string match ICG* [[[$other getInst] getMaster] getName]]} {
                    set gate [$other getInst]
                }
            } elseif {![[[$other getInst] getMaster] isBlock]} {
                set macros_only 0
            }
        }
        if {!$macros_only} {
            set gate NULL
        }
        if {$gate ne "NULL"} {
            set clock_pin [$gate findITerm CLK]
            dict set gate_roots $gate [[$clock_pin getNet] getName]
            dict set gate_pins $gate $iterm
            $clock_pin disconnect
        } else {
            dict set macro_roots $inst [$net getName]
            dict lappend macro_pins $inst $iterm
            $iterm disconnect
        }
    }
}

# Tree
# The skew is bounded at 40 ps, so that registers at the ports stay within
# the port timing's allowance about the mean arrival, and the slew at
# register pins is held under the 60 ps clock transition of the constraints.
# Leaves span at most 20 um. Leaf nets stay below M5, so a leaf whose sinks
# lay on both sides of the record memory (23 um apart) was routed round it,
# 102 um of wire, and reached 62 ps at its registers.
estimate_parasitics -placement
build_clock_tree_slew 40 60 20
report_cts > $::env(REPORTS)/6_cts_tree.rpt

# Each macro gets a clock buffer of its own beside its clock pins, driven by
# the net that feeds the nearest leaf buffer of its old clock, so that it
# arrives with the leaves. A leaf net could not take the 25 fF of a macro
# clock pin within the transition limit.
set leaves [dict create]
dict for {inst root} $macro_roots {
    if {![dict exists $leaves $root]} {
        dict set leaves $root [leaf_buffers [$block findNet $root]]
    }
}
set macro_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set feeds {}
dict for {inst iterms} $macro_pins {
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set nearest NULL
    set distance inf
    foreach buffer [dict get $leaves [dict get $macro_roots $inst]] {
        lassign [$buffer getLocation] x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$gap < $distance} {
            set nearest $buffer
            set distance $gap
        }
    }
    set feed [[$nearest findITerm A] getNet]
    lappend feeds $feed
    set buffer [odb::dbInst_create $block $macro_buffer [$inst getName]_clock_buffer]
    set net [odb::dbNet_create $block [$inst getName]_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s beside %s, %.1f um away" [$inst getName] [$feed getName] [$nearest getName] [expr {$distance / $dbu}]]
}

# Each macro clock gate stands beside its macro's clock pin and is driven by
# the net that feeds the nearest leaf buffer of its old clock, as the macro
# buffers are. The 8x gate of the LVT flavour has about the delay of the
# macro buffer into the 25 fF of a macro clock pin, so the gated clocks
# arrive with the read clocks and the leaves.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
dict for {gate root} $gate_roots {
    if {![dict exists $leaves $root]} {
        dict set leaves $root [leaf_buffers [$block findNet $root]]
    }
    lassign [[dict get $gate_pins $gate] getAvgXY] found pin_x pin_y
    set nearest NULL
    set distance inf
    foreach buffer [dict get $leaves $root] {
        lassign [$buffer getLocation] x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$gap < $distance} {
            set nearest $buffer
            set distance $gap
        }
    }
    set feed [[$nearest findITerm A] getNet]
    lappend feeds $feed
    $gate swapMaster $gate_master
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    [$gate findITerm CLK] connect $feed
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    puts [format "cts: gate %s on %s beside %s, %.1f um away" [$gate getName] [$feed getName] [$nearest getName] [expr {$distance / $dbu}]]
}
global_connect
detailed_placement

# Scan chains along the tree
# The two chains keep equal lengths, the first taking the western half of the
# leaf order.
source flow/channel_group/scan_restitch.tcl
source flow/spare/restitch.tcl
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
lassign [restitch_order $flops 20.0] order leaf_count
set length [expr {int(ceil([llength $order] / 2.0))}]
set same_leaf 0
set ends [restitch_ends {0 1}]
foreach chain {0 1} {
    set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    incr same_leaf [restitch_chain [dict get $ends $chain] $members {*sync*.stage1*}]
}
puts "cts: scan chains restitched over $leaf_count leaves, [llength $order] flops, $same_leaf hops within a leaf, [restitch_sweep] buffers left without loads removed"

# Timing behind the tree
# The constraints are read again with the tree built, so that the port
# budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source flow/channel_group/timing.tcl
estimate_parasitics -placement

# Every clock net whose edges come within 10% of the 60 ps limit gets a
# stronger driver, since routing still adds to its wire. In release 1.2 only
# the nets that feed the macro buffers came so close. At this grade's tree a
# net above the leaves drove 14 leaf buffers as well as both register files'
# clock buffers and write gates, and reached 72 ps on a BUFx24: a net whose
# driver is already the strongest is split, its half of the loads farther
# from the driver going to a copy of the driver among them. Three rounds,
# since a stronger driver or a copy loads the net above.
proc split_clock_net {net driver} {
    global block
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set ordered [lsort -integer -index $axis $loads]
    lassign [$driver getLocation] driver_x driver_y
    set half [expr {[llength $ordered] / 2}]
    set low [lrange $ordered 0 [expr {$half - 1}]]
    set high [lrange $ordered $half end]
    set middle [lindex $ordered $half $axis]
    set driver_side [expr {$axis == 1 ? $driver_x : $driver_y}]
    set far [expr {$driver_side < $middle ? $high : $low}]
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $far {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
    }
    set far_x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
    set far_y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
    $copy setLocation $far_x $far_y
    $copy setPlacementStatus PLACED
    return [llength $far]
}

set stronger {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set worst 0.0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$driver eq "NULL" || $worst <= 54.0} {
            continue
        }
        set size [lsearch $stronger [string map {_ASAP7_75t_L {}} [[$driver getMaster] getName]]]
        if {$size >= 0 && $size < [llength $stronger] - 1} {
            set master [[ord::get_db] findMaster [lindex $stronger $size+1]_ASAP7_75t_L]
            puts [format "cts: %s drives %s at %.1f ps, now %s" [$driver getName] [$net getName] $worst [$master getName]]
            $driver swapMaster $master
        } elseif {$size == [llength $stronger] - 1} {
            set moved [split_clock_net $net $driver]
            puts [format "cts: %s drives %s at %.1f ps, %d loads moved to a copy" [$driver getName] [$net getName] $worst $moved]
        }
    }
}
detailed_placement
estimate_parasitics -placement
repair_design

# Setup keeps 10 ps in hand for routing. Hold is repaired at the fast
# corner, where it binds: the memories ask 55 ps of hold at their inputs (50
# in their view, and 10% for a view that does not follow the corner). Hold
# repair may use the kit's delay cells, which the repair cells leave out with
# the other weak cells: at the fast corner each gives two to three times a
# BUFx2's delay, so a miss takes fewer cells.
repair_timing -setup -setup_margin 10
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
source flow/channel_group/stage_report.tcl
