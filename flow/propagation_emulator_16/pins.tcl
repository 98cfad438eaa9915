# Pins by edge
# Lane k enters on the west edge beside the row of group k, the strobe beside
# the channel between the rows, the band outputs leave on the east edge beside
# the hub, and all other ports are on the south edge. Sourced by floorplan.tcl,
# which gives the slots.

set lane_pins [dict create]
set epoch_pins {}
set band_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^lane_(valid|slot|sample)\\?\[(\d+)\\?\]$} $name -> field bit]} {
        set lane [expr {$bit / [dict get {valid 1 slot 2 sample 24} $field]}]
        dict lappend lane_pins $lane $name
    } elseif {$name eq "epoch_strobe"} {
        lappend epoch_pins $name
    } elseif {[string match band_* $name]} {
        lappend band_pins $name
    } else {
        lappend south_pins $name
    }
}

# The two lanes of a row share its stretch of the edge, the west group's
# lanes in the lower half
dict for {lane names} $lane_pins {
    lassign [dict get $group_slots $lane] column row
    lassign [slot_box 0 $row] x1 y1 x2 y2
    set half [expr {($y2 - $y1) / 2}]
    set_io_pin_constraint -pin_names $names -region left:[to_um [expr {$y1 + $column * $half}]]-[to_um [expr {$y1 + ($column + 1) * $half}]]
}
lassign [slot_box 0 0] x1 y1 x2 south_top
lassign [slot_box 0 1] x1 north_bottom x2 y2
set_io_pin_constraint -pin_names $epoch_pins -region left:[to_um $south_top]-[to_um $north_bottom]
set_io_pin_constraint -pin_names $band_pins -region right:[to_um [expr {$south_top - [to_dbu 20.0]}]]-[to_um [expr {$north_bottom + [to_dbu 20.0]}]]
# The clock port stands midway between the south row's clock pins, below
# the centre of the tree.
set clock_pin [[$partition_master findMTerm clk_core] getBBox]
set clock_x [expr {([lindex [slot_box 0 0] 0] + [lindex [slot_box 1 0] 0] + [$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set_io_pin_constraint -pin_names clk_core -region bottom:[to_um [expr {$clock_x - [to_dbu 1.0]}]]-[to_um [expr {$clock_x + [to_dbu 1.0]}]]
set_io_pin_constraint -pin_names [lsearch -all -inline -exact -not $south_pins clk_core] -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
