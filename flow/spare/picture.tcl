# Picture of a routed spare level from its DEF without its wires, the spare
# modules highlighted and, with NETS set, the metal change's nets as well
# Run by OpenROAD with its GUI, which highlighting needs, offscreen, with DEF,
# PICTURE, and PARTITION_LEF at the top or MACRO_LEFS in the partition.
# AREA, in um, is the part drawn: the GUI writes no image without it.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
}
if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}
read_def $::env(DEF)

set modules [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> module]} {
        dict set modules $module 1
    }
}
select -type Inst -name spare_* -highlight 0
set nets 0
if {[info exists ::env(NETS)]} {
    set stream [open $::env(NETS)]
    foreach name [split [string trim [read $stream]] \n] {
        select -type Net -name $name -highlight 1
        incr nets
    }
    close $stream
}
puts "picture: [dict size $modules] spare modules and $nets changed nets highlighted"

set options {}
foreach name {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M8 Layers/M9 Layers/V7 Layers/V8 Instances/Physical/Fill\ cell} {
    lappend options -display_option [list $name false]
}
save_image -resolution $::env(RESOLUTION) -area $::env(AREA) {*}$options $::env(PICTURE)
