# The floorplan check passes the placed partition and refuses copies that
# miss a target: a die one row taller than the fixed outline, and the record
# memory turned in place, so that its pins face east

read_db $::env(PLACED)
source scripts/check_floorplan.tcl

# An outline one row taller than the fixed one
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + round(0.27 * [$block getDbUnitsPerMicron])}]]
if {![catch {source scripts/check_floorplan.tcl} message]} {
    error "check_floorplan.tcl passed a die one row taller than the fixed outline"
}
if {[llength $misses] != 1 || ![string match "*die height*" [lindex $misses 0]]} {
    error "check_floorplan.tcl missed other targets: [join $misses {; }]"
}
puts "PASS check_floorplan.tcl refuses a die off the fixed outline"
$block setDieArea $die

# The record memory turned in place
set record [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] 0]
set inst [$block findInst [get_full_name $record]]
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
