# Spare modules at the sites of SPARE_SITES
# Sourced after the first global placement, ahead of scan stitching, so that
# the spare flops join the chains by location and the tree by the clock net.
# Each module stands in two adjacent rows, flops in one and gates in the
# other, at the free sites nearest its target. The cells are FIRM, so later
# placement works round them, and the gates and the tie net are dont_touch,
# so that repair leaves them as they are. The flops stay free for the tree
# builder.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

set spare_gates {
    nand2_0 NAND2xp5 nand2_1 NAND2xp5 nor2_0 NOR2xp33 nor2_1 NOR2xp33 inv_0 INVx2 inv_1 INVx2
    buf_0 BUFx2 aoi22_0 AOI22xp5 oai22_0 OAI22xp5 xor2_0 XOR2xp5 tie_0 TIELOx1
}
set spare_flops {dff_0 SDFHx1 dff_1 SDFHx1}

proc spare_master {name} {
    set master [$::spare_db findMaster ${name}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "spare: no master ${name}_ASAP7_75t_L"
    }
    return $master
}

proc spare_width {cells} {
    set width 0
    foreach {member cell} $cells {
        incr width [[spare_master $cell] getWidth]
    }
    return $width
}

# Fixed shapes that a module must keep clear of
set spare_obstacles {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend spare_obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {obstacles x1 y1 x2 y2} {
    foreach box $obstacles {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 0
        }
    }
    return 1
}

proc spare_band {y1 y2} {
    set band {}
    foreach box $::spare_obstacles {
        if {[lindex $box 1] < $y2 && [lindex $box 3] > $y1} {
            lappend band $box
        }
    }
    return $band
}

# Rows by their lower edge, so that a module finds the row above its own
set spare_rows [dict create]
foreach row [$spare_block getRows] {
    dict lappend spare_rows [[$row getBBox] yMin] $row
}

proc spare_row_above {row} {
    set box [$row getBBox]
    if {![dict exists $::spare_rows [$box yMax]]} {
        return NULL
    }
    foreach above [dict get $::spare_rows [$box yMax]] {
        set upper [$above getBBox]
        if {[$upper xMin] <= [$box xMin] && [$upper xMax] >= [$box xMin]} {
            return $above
        }
    }
    return NULL
}

# Lower-left corner of the free span nearest the target, as {row x}
proc spare_spot {target_x target_y flop_width gate_width} {
    set best {}
    set best_distance {}
    set width [expr {max($flop_width, $gate_width)}]
    set reach [expr {20 * $::spare_dbu}]
    set band [spare_band [expr {$target_y - $reach - $::spare_dbu}] [expr {$target_y + $reach + $::spare_dbu}]]
    set near {}
    foreach row [$::spare_block getRows] {
        set y [[$row getBBox] yMax]
        if {abs($y - $target_y) <= $reach} {
            lappend near [list [expr {abs($y - $target_y)}] $row]
        }
    }
    foreach entry [lsort -integer -index 0 $near] {
        lassign $entry row_distance row
        if {$best_distance ne {} && $row_distance >= $best_distance} {
            break
        }
        set above [spare_row_above $row]
        if {$above eq "NULL"} {
            continue
        }
        set box [$row getBBox]
        set upper [$above getBBox]
        set obstacles [spare_free_band $band [$box yMin] [$upper yMax]]
        set site [[$row getSite] getWidth]
        set x_min [expr {max([$box xMin], [$upper xMin])}]
        set x_max [expr {min([$box xMax], [$upper xMax]) - $width}]
        set start [expr {$x_min + (($target_x - $width / 2 - $x_min) / $site) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            if {$best_distance ne {} && $row_distance + $step * $site >= $best_distance} {
                break
            }
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x < $x_min || $x > $x_max} {
                    continue
                }
                set distance [expr {abs($x + $width / 2 - $target_x) + $row_distance}]
                if {$best_distance ne {} && $distance >= $best_distance} {
                    continue
                }
                if {[spare_free $obstacles $x [$box yMin] [expr {$x + $width}] [$upper yMax]]} {
                    set best [list $row $x]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

proc spare_free_band {band y1 y2} {
    set kept {}
    foreach box $band {
        if {[lindex $box 1] < $y2 && [lindex $box 3] > $y1} {
            lappend kept $box
        }
    }
    return $kept
}

# Clock nets that the ports drive directly, so that spare flops sit on a
# clock root and not behind a clock gate
set spare_clock_nets {}
foreach port $::env(SPARE_CLOCKS) {
    lappend spare_clock_nets [[$spare_block findBTerm $port] getNet]
}

proc spare_nearest_clock {x y} {
    set best [lindex $::spare_clock_nets 0]
    set best_distance {}
    foreach net $::spare_clock_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

set spare_enable [[$spare_block findBTerm scan_en] getNet]
set spare_hub [$spare_block findRegion hub]
set spare_flop_width [spare_width $spare_flops]
set spare_gate_width [spare_width $spare_gates]
set spare_modules 0
set spare_cells 0

set sites [open $::env(SPARE_SITES)]
foreach line [split [read $sites] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line module target_x target_y
    set target_x [expr {round($target_x * $spare_dbu)}]
    set target_y [expr {round($target_y * $spare_dbu)}]
    set spot [spare_spot $target_x $target_y $spare_flop_width $spare_gate_width]
    if {$spot eq {}} {
        error "spare: no room for $module near $target_x $target_y"
    }
    lassign $spot row x
    set rows [list $row $spare_flops [spare_row_above $row] $spare_gates]
    set clock [spare_nearest_clock $target_x $target_y]
    set tie_net [odb::dbNet_create $spare_block ${module}_tie]
    set in_hub 0
    if {$spare_hub ne "NULL"} {
        foreach box [$spare_hub getBoundaries] {
            if {$target_x >= [$box xMin] && $target_x < [$box xMax] && $target_y >= [$box yMin] && $target_y < [$box yMax]} {
                set in_hub 1
            }
        }
    }

    foreach {cell_row cells} $rows {
        set cursor $x
        set y [[$cell_row getBBox] yMin]
        foreach {member cell} $cells {
            set master [spare_master $cell]
            set inst [odb::dbInst_create $spare_block $master ${module}_$member]
            $inst setOrient [$cell_row getOrient]
            $inst setLocation $cursor $y
            $inst setPlacementStatus FIRM
            incr cursor [$master getWidth]
            lappend spare_obstacles [list [[$inst getBBox] xMin] $y [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
            if {$in_hub} {
                $spare_hub addInst $inst
            }
            foreach mterm [$master getMTerms] {
                set pin [$mterm getName]
                set iterm [$inst findITerm $pin]
                if {$member eq "tie_0" && $pin eq "L"} {
                    $iterm connect $tie_net
                } elseif {[string match dff_* $member] && $pin eq "CLK"} {
                    $iterm connect $clock
                } elseif {[string match dff_* $member] && $pin eq "SE"} {
                    $iterm connect $spare_enable
                } elseif {[string match dff_* $member] && $pin eq "QN"} {
                    $iterm connect [odb::dbNet_create $spare_block ${module}_${member}_qn]
                } elseif {[string match dff_* $member] && $pin eq "SI"} {
                    continue
                } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            if {![string match dff_* $member]} {
                $inst setDoNotTouch 1
            }
            incr spare_cells
        }
    }
    $tie_net setDoNotTouch 1
    incr spare_modules
}
close $sites
global_connect
puts "spare: $spare_modules modules, $spare_cells cells"
