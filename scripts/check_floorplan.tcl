# Placed channel_group (PLACED, and the DEF of the netlist that enters global
# placement as NETLIST) against the floorplan and scan targets

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(PLACED)
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses {}

proc miss {text} {
    lappend ::misses $text
    puts "check_floorplan: MISS $text"
}

proc microns {box} {
    list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
        [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}

lassign [microns [$block getDieArea]] die_llx die_lly die_urx die_ury
lassign [microns [$block getCoreArea]] core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# Outline
# The die and core are the fixed sizes derived in the plan. The starting
# utilization counts the cells that enter global placement, read from that
# stage's DEF (NETLIST): synthesized cells with their scan flops, and the
# macros. Taps are left out and reported apart.
set fixed_die {137.322 69.930}
set fixed_core {1.080 1.080 136.242 68.850}
set exact 0.0005
foreach value [list [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}]] want $fixed_die side {width height} {
    if {abs($value - $want) > $exact} {
        miss [format "die %s %.3f um, not the fixed %.3f" $side $value $want]
    }
}
foreach value [list $core_llx $core_lly $core_urx $core_ury] want $fixed_core {
    if {abs($value - $want) > $exact} {
        miss [format "core %.3f %.3f %.3f %.3f um, not the fixed %s" $core_llx $core_lly $core_urx $core_ury $fixed_core]
        break
    }
}

set cell_area 0.0
set tap_area 0.0
set components 0
set stream [open $::env(NETLIST)]
set inside 0
while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} {
        set inside 1
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
        break
    }
    if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        incr components
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            miss "component master $name of the entry DEF is unknown"
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[string match TAPCELL* $name]} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {![$master isBlock]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
close $stream
if {!$components} {
    miss "no components read from $::env(NETLIST)"
}

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        lassign [microns [$inst getBBox]] llx lly urx ury
        set macro_area [expr {$macro_area + ($urx - $llx) * ($ury - $lly)}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "check_floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, start utilization %.4f, aspect %.3f, taps %.1f um2 apart" \
    [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}] $core_width $core_height $cell_area $macro_area $utilization $aspect $tap_area]
if {abs($utilization - 0.54) > 0.005} {
    miss [format "start utilization %.3f, not 0.54" $utilization]
}
if {abs($aspect - 2.0) > 0.02} {
    miss [format "core aspect %.3f, not 2:1" $aspect]
}

# Macros
set buffers {}
set record {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 {
            lappend buffers $inst
        }
        fakeram_256x64 {
            lappend record $inst
        }
        default {
            miss "unexpected macro [$inst getName]"
        }
    }
}
if {[llength $buffers] != 2 || [llength $record] != 1} {
    miss "[llength $buffers] register files and [llength $record] record memories, not 2 and 1"
}
set tolerance 0.5
proc near {a b} {
    expr {abs($a - $b) <= $::tolerance}
}

# The register files stand side by side in the south-west with a column of
# cells between them.
set buffer_boxes [lsort -real -index 0 [lmap inst $buffers {concat [microns [$inst getBBox]] [$inst getOrient] [$inst getName]}]]
lassign [lindex $buffer_boxes 0] left_llx left_lly left_urx left_ury left_orient left_name
lassign [lindex $buffer_boxes 1] right_llx right_lly right_urx right_ury right_orient right_name
if {![near $left_llx $core_llx] || ![near $left_lly $core_lly] || $left_orient ne "MY"} {
    miss "register file $left_name is not mirrored in the south-west corner"
}
if {![near $right_lly $core_lly] || $right_orient ne "R0" || $right_llx - $left_urx < 14.0} {
    miss "register file $right_name does not face $left_name across a column"
}
lassign [concat [microns [[lindex $record 0] getBBox]] [[lindex $record 0] getOrient]] \
    record_llx record_lly record_urx record_ury record_orient
if {![near $record_lly $core_lly] || $record_orient ne "R0"} {
    miss "record memory is not on the south edge with its pins to the west"
}

# Keep-outs
# No cell other than a macro stands within 2 um of a macro.
set halo 2.0
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [microns [$inst getBBox]] llx lly urx ury
    foreach macro $macros {
        lassign [microns [$macro getBBox]] mllx mlly murx mury
        if {$urx > $mllx - $halo && $llx < $murx + $halo && $ury > $mlly - $halo && $lly < $mury + $halo} {
            incr intruders
        }
    }
}
if {$intruders} {
    miss "$intruders cells inside the keep-out of a macro"
}

# Pins
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    miss "supply pin $name on [[$box getTechLayer] getName], not M6"
                }
            }
        }
        continue
    }
    switch -glob $name {
        in_* {
            set want west
        }
        out_* {
            set want east
        }
        default {
            set want south
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pin_count
            lassign [microns $box] llx lly urx ury
            set layer [[$box getTechLayer] getName]
            set side [expr {[near $llx $die_llx] ? "west" : [near $urx $die_urx] ? "east" \
                : [near $lly $die_lly] ? "south" : [near $ury $die_ury] ? "north" : "inside"}]
            if {$side ne $want} {
                miss "pin $name on the $side edge, not $want"
            }
            if {$want eq "west" && $layer ne "M6"} {
                miss "pin $name on $layer, not M6"
            }
            if {[[$box getTechLayer] getRoutingLevel] > 6} {
                miss "pin $name above M6"
            }
            if {[string match cfg_* $name] && ($urx > $record_llx || $llx < $record_llx - 30.0)} {
                miss "pin $name is not beside the record memory"
            }
        }
    }
}

# Routing layers
set top_routing [[[$db getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom_routing [[[$db getTech] findRoutingLayer [$block getMinRoutingLayer]] getName]
if {$top_routing ne "M6" || [$block getMinRoutingLayer] > 2} {
    miss "routing layers $bottom_routing to $top_routing, not up to M6"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 6} {
                miss "supply wire of [$net getName] on [[$wire getTechLayer] getName]"
                break
            }
        }
    }
}

# Scan chains
# Each chain runs from scan_in[k] to scan_out[k], with only buffers and
# inverters between its flops. Every flop is on a chain but those of the
# reset synchronizers, which need their asynchronous clear, and no chain ends
# on the first stage of a synchronizer.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list inst $inst]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFFH|DFFL|SDF)} [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] [[$inst getMaster] getName]
    }
}
set chained {}
set chains 0
set lengths {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    incr chains
    set length 0
    set last ""
    set next [scan_loads [$bterm getNet]]
    while {[llength $next] == 1 && [lindex $next 0 0] eq "inst"} {
        set inst [lindex $next 0 1]
        if {[dict exists $chained [$inst getName]]} {
            miss "chain $chain passes [$inst getName] twice"
            break
        }
        dict set chained [$inst getName] $chain
        incr length
        set last [$inst getName]
        set next [scan_loads [[$inst findITerm QN] getNet]]
    }
    if {$next ne [list [list port "scan_out\[$chain\]"]]} {
        set ends [lmap item $next {expr {[lindex $item 0] eq "inst" ? [[lindex $item 1] getName] : [lindex $item 1]}}]
        miss "chain $chain ends at {$ends} after $length flops, not at scan_out\[$chain\]"
    }
    if {[string match {*sync*.stage1*} $last]} {
        miss "chain $chain ends on the synchronizer stage $last"
    }
    lappend lengths $length
}
puts "check_floorplan: $chains chains of [join $lengths {, }] flops, [dict size $flops] flops in all"
if {$chains != 2} {
    miss "$chains scan chains, not 2"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    miss "chains of unequal length"
}
set unchained 0
dict for {name master} $flops {
    if {![dict exists $chained $name]} {
        incr unchained
        if {$unchained <= 5} {
            miss "flop $name ($master) is on no chain"
        }
    }
}

if {[llength $misses]} {
    error "check_floorplan: [llength $misses] targets missed"
}
puts "check_floorplan: all targets met ($pin_count pins, [llength $macros] macros)"
