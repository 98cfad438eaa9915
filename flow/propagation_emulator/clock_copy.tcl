# Placement of the cells that the clock net repair of the top's tree scripts
# adds (a copy of a driver, or a repeater)
#
# A repair cell stands at least copy_clearance from every other cell of the
# net that feeds it, and from every clock buffer that it drives. Trunk nets
# are kept to M6 and M7, but the router reaches a pin from its own via stack
# only where the net's other pins stand apart: with three cells of one trunk
# net side by side in a row, it joined two of them on M2. 5 um is three
# widths of the largest clock buffer (BUFx24, 1.62 um).
#
# The cell goes to the point asked for where that point is clear, and
# otherwise to the clear point nearest to it on a 0.5 um grid, searched in
# square rings out to 20 um. With none clear there, the script stops.

set copy_clearance 5.0

proc clock_copy_neighbours {copy} {
    set neighbours {}
    foreach iterm [[[$copy findITerm A] getNet] getITerms] {
        if {[$iterm getInst] ne $copy} {
            lappend neighbours [$iterm getInst]
        }
    }
    foreach iterm [[[$copy findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $copy || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                lappend neighbours $inst
                break
            }
        }
    }
    return $neighbours
}

# Centres of the neighbours and the copy's own half size, in database units
proc place_clock_copy {copy x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clearance [expr {round($::copy_clearance * $dbu)}]
    set step [expr {round(0.5 * $dbu)}]
    set master [$copy getMaster]
    set half_x [expr {[$master getWidth] / 2}]
    set half_y [expr {[$master getHeight] / 2}]
    set centres {}
    foreach inst [clock_copy_neighbours $copy] {
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set core [$block getCoreArea]
    set chosen {}
    for {set ring 0} {$ring <= 40 && $chosen eq ""} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} {
                    continue
                }
                set px [expr {$x + $i * $step}]
                set py [expr {$y + $j * $step}]
                if {$px < [$core xMin] || $py < [$core yMin]
                        || $px + 2 * $half_x > [$core xMax] || $py + 2 * $half_y > [$core yMax]} {
                    continue
                }
                set clear 1
                foreach centre $centres {
                    lassign $centre cx cy
                    if {abs($px + $half_x - $cx) + abs($py + $half_y - $cy) < $clearance} {
                        set clear 0
                        break
                    }
                }
                set distance [expr {hypot($i, $j)}]
                if {$clear && ($best eq "" || $distance < [lindex $best 2])} {
                    set best [list $px $py $distance]
                }
            }
        }
        if {$best ne ""} {
            set chosen $best
        }
    }
    if {$chosen eq ""} {
        error "clock_copy.tcl: no point within 20 um of the one asked for [$copy getName] stands clear of its nets' cells"
    }
    lassign $chosen px py
    $copy setLocation $px $py
    $copy setPlacementStatus PLACED
    if {$px != $x || $py != $y} {
        puts [format "cts: %s placed %.1f um from the point asked for, clear of its nets' cells" \
            [$copy getName] [expr {hypot($px - $x, $py - $y) / double($dbu)}]]
    }
}
