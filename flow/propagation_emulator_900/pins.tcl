# Pins as in release 1.0
# The grade keeps the pin shapes of the release 1.0 top, read from its final
# DEF (RELEASE_DEF), so that the chip's wires end on them unchanged. A new
# placement of the pins moved 384 of them along the edges with the netlist.
# Sourced by floorplan.tcl after the grid, which the release pins keep clear
# of.

set stream [open $::env(RELEASE_DEF)]
set text [read $stream]
close $stream
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> release_dbu
if {$release_dbu != $dbu} {
    error "pins: the release DEF has $release_dbu units per micron, the database $dbu"
}
regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text
set tech [[ord::get_db] getTech]
set copied 0
foreach {all name layer x1 y1 x2 y2 x y orient} [regexp -all -inline -- \
        {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;} $pins_text] {
    if {$orient ne "N"} {
        error "pins: release pin $name has orientation $orient"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: release pin $name is not a port of the netlist"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus PLACED
    incr copied
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$copied != $ports} {
    error "pins: $copied release pins for $ports signal ports"
}
puts "pins: $copied pins as in release 1.0"
