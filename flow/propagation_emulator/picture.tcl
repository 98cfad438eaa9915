# Picture of the routed top from its DEF, without the supply mesh
# Run by OpenROAD with DEF, PARTITION_LEF and PICTURE set.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

set options {}
foreach name {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8 Instances/Physical/Fill\ cell} {
    lappend options -display_option [list $name false]
}
save_image -resolution 0.6 {*}$options $::env(PICTURE)
