# The clock trunk layer check passes the routed layout and refuses a copy in
# which a trunk net has a strip of M3 halfway along its longest M6 wire, far
# from any pin

source scripts/clock_trunk_layers.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set longest 0
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
dict for {name role} $kind {
    if {$role ne "trunk"} {
        continue
    }
    set net [$block findNet $name]
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6" && [$shape getDX] > $longest} {
            set longest [$shape getDX]
            set victim $net
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
    }
}
set encoder [odb::new_dbWireEncoder]
$encoder append [$victim getWire]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x [expr {$y - 1000}]
$encoder addPoint $x [expr {$y + 1000}]
$encoder end

if {![catch {source scripts/clock_trunk_layers.tcl} message]} {
    error "clock_trunk_layers.tcl passed 2 um of M3 on [$victim getName]"
}
if {![string match "*trunk wire on M3*" $message]} {
    error "clock_trunk_layers.tcl failed for another reason: $message"
}
puts "PASS clock_trunk_layers.tcl refuses 2 um of M3 on [$victim getName]"
