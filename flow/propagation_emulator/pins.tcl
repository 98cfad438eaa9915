# Pins by edge
# Lane k enters on the west edge beside the row of group k, the band outputs
# leave on the east edge beside the hub, and all other ports are on the south
# edge. Sourced by floorplan.tcl, which gives the slots.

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

proc row_span {row} {
    lassign [slot_box 0 $row] x1 y1 x2 y2
    return "[to_um $y1]-[to_um $y2]"
}

dict for {lane names} $lane_pins {
    set row [lindex [dict get $group_slots $lane] 1]
    set_io_pin_constraint -pin_names $names -region left:[row_span $row]
}
set_io_pin_constraint -pin_names $epoch_pins -region left:[row_span 1]
set_io_pin_constraint -pin_names $band_pins -region right:[row_span [lindex $hub_slot 1]]
set_io_pin_constraint -pin_names $south_pins -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
