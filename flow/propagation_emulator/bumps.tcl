# Bump array and the supply sources that sign-off takes from it
# The bumps stand on a square grid about the middle of the die, VDD and VSS
# alternating like a checkerboard. Each bump feeds its net wherever one of the
# net's M9 straps crosses one of its M8 straps under the pad. Sourced by
# floorplan.tcl after the grid.

set bump_pitch 40.0
set pad_size 16.0

proc strap_boxes {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
                continue
            }
            lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    return $boxes
}

set die_box [$block getDieArea]
set bump_columns [expr {int(floor([to_um [$die_box dx]] / $bump_pitch))}]
set bump_rows [expr {int(floor([to_um [$die_box dy]] / $bump_pitch))}]

# Origin of the array
# The centred array is moved to the nearest point a quarter of the mesh pitch
# from a VDD strap on each layer. With a bump pitch that is a whole number of
# mesh pitches, every pad then covers two straps of its own net each way.
proc nearest_centre {boxes axis target} {
    set best {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set centre [expr {$axis eq "x" ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
        if {$best eq "" || abs($centre - $target) < abs($best - $target)} {
            set best $centre
        }
    }
    return $best
}
set vdd_net [$block findNet VDD]
set ideal_x0 [to_dbu [expr {([to_um [$die_box dx]] - ($bump_columns - 1) * $bump_pitch) / 2}]]
set ideal_y0 [to_dbu [expr {([to_um [$die_box dy]] - ($bump_rows - 1) * $bump_pitch) / 2}]]
set bump_x0 [to_um [expr {[nearest_centre [strap_boxes $vdd_net M9] x $ideal_x0] + [to_dbu [expr {$mesh_pitch / 4}]]}]]
set bump_y0 [to_um [expr {[nearest_centre [strap_boxes $vdd_net M8] y $ideal_y0] + [to_dbu [expr {$mesh_pitch / 4}]]}]]

set sources [dict create VDD {} VSS {}]
set bump_count [dict create VDD 0 VSS 0]
set half [to_dbu [expr {$pad_size / 2}]]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set verticals [strap_boxes $net M9]
    set horizontals [strap_boxes $net M8]
    for {set column 0} {$column < $bump_columns} {incr column} {
        for {set row 0} {$row < $bump_rows} {incr row} {
            if {(($column + $row) % 2 == 0) != ($net_name eq "VDD")} {
                continue
            }
            dict incr bump_count $net_name
            set cx [to_dbu [expr {$bump_x0 + $column * $bump_pitch}]]
            set cy [to_dbu [expr {$bump_y0 + $row * $bump_pitch}]]
            foreach vertical $verticals {
                lassign $vertical vx1 vy1 vx2 vy2
                if {$vx1 < $cx - $half || $vx2 > $cx + $half} {
                    continue
                }
                foreach horizontal $horizontals {
                    lassign $horizontal hx1 hy1 hx2 hy2
                    if {$hy1 < $cy - $half || $hy2 > $cy + $half} {
                        continue
                    }
                    set x [expr {($vx1 + $vx2) / 2}]
                    set y [expr {($hy1 + $hy2) / 2}]
                    if {$y >= $vy1 && $y <= $vy2 && $x >= $hx1 && $x <= $hx2} {
                        dict lappend sources $net_name [list $x $y]
                    }
                }
            }
        }
    }
}

# Sign-off's sources, to paste into the top's configuration
set bump_file [open $out_dir/bumps.toml w]
puts $bump_file "# Bumps: $bump_columns x $bump_rows at $bump_pitch um, [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS, $pad_size um pads"
puts $bump_file "\[power\]"
foreach net_name {VDD VSS} {
    set points {}
    foreach point [dict get $sources $net_name] {
        lassign $point x y
        lappend points [format {["M9", %.3f, %.3f]} [to_um $x] [to_um $y]]
    }
    puts $bump_file "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $bump_file

# The same points for analyze_power_grid, at the typical supply
foreach net_name {VDD VSS} volts {0.7 0.0} {
    set vsrc [open $out_dir/bumps_$net_name.vsrc w]
    foreach point [dict get $sources $net_name] {
        lassign $point x y
        puts $vsrc [format {%.3f,%.3f,%.3f,%.2f} [to_um $x] [to_um $y] $mesh_width $volts]
    }
    close $vsrc
}
puts "bumps: $bump_columns x $bump_rows at $bump_pitch um, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points"
