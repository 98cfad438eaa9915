# Routing of the changed nets alone, on M2 to M4
# A scratch session read from the change's DEF. Every other net becomes a
# special net with its wiring as special wires, which the router takes as
# fixed. Left regular, the router also moved neighbours and clock trunks,
# whatever their wire type. Only the changed nets' wiring is taken from this
# session's DEF.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(STAGE_IN).def
set block [ord::get_db_block]

set list [open $::env(STAGE_IN).nets]
set changed [dict create]
foreach name [split [string trim [read $list]] \n] {
    dict set changed $name 1
}
close $list

# Held nets
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal_route: $held nets held, [dict size $changed] to route"

# Changed nets
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(REPORTS)/metal_route_drc.rpt

set unrouted {}
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    puts "metal_route: not routed: $unrouted"
    exit 1
}
write_def $::env(STAGE_OUT).def
