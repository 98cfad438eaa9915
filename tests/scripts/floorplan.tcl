# The floorplan check passes the placed partition and refuses a copy that
# misses a target: the record memory turned in place, so that its pins face
# east

read_db $::env(PLACED)
source scripts/check_floorplan.tcl

set record [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] 0]
set inst [[ord::get_db_block] findInst [get_full_name $record]]
set before [$inst getBBox]
set left [$before xMin]
set bottom [$before yMin]
$inst setPlacementStatus PLACED
$inst setOrient MY
lassign [$inst getLocation] x y
set after [$inst getBBox]
$inst setLocation [expr {$x + $left - [$after xMin]}] [expr {$y + $bottom - [$after yMin]}]

if {![catch {source scripts/check_floorplan.tcl} message]} {
    error "check_floorplan.tcl passed a record memory that faces east"
}
if {[llength $misses] != 1 || ![string match "*record memory*" [lindex $misses 0]]} {
    error "check_floorplan.tcl missed other targets: [join $misses {; }]"
}
puts "PASS check_floorplan.tcl refuses the turned record memory"
