# Power grid of channel_group

read_db $::env(STAGE_IN).odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# Rails on M1 and M2 follow the rows. M5 and M6 straps form the mesh, and the
# partition's supply pins are its M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# Their supply pins are M4 bars across the view. M5 straps cross them and
# meet the M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
    -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Supply pins in pieces
# Each M6 strap stays one wire, but its pin is cut into abutting pieces of
# about 5.4 um, the top's M7 strap pitch for both nets, so that the pins
# mark where the partition draws its current along the strap. The top's drop
# analysis reads a hardened partition's current through its pin shapes: as
# twelve whole straps it drew the current at twelve points and read up to
# 2.5% of drop there.
set block [ord::get_db_block]
set pin_piece [expr {int(round(5.4 * [$block getDbUnitsPerMicron]))}]
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    set pieces 0
    foreach strap $straps {
        lassign $strap layer x1 y1 x2 y2
        set count [expr {max(1, int(round(double($x2 - $x1) / $pin_piece)))}]
        for {set i 0} {$i < $count} {incr i} {
            set bpin [odb::dbBPin_create $bterm]
            $bpin setPlacementStatus FIRM
            set left [expr {$x1 + ($x2 - $x1) * $i / $count}]
            set right [expr {$x1 + ($x2 - $x1) * ($i + 1) / $count}]
            odb::dbBox_create $bpin $layer $left $y1 $right $y2
            incr pieces
        }
    }
    puts "pdn: $net_name pins: [llength $straps] straps in $pieces pieces"
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
