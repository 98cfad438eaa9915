# Picture of the routed recovered partition from its DEF, without the supply
# grid and the fill
# Run by OpenROAD with DEF and PICTURE set.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set options {}
foreach name {Nets/Power Nets/Ground Instances/Physical/Fill\ cell} {
    lappend options -display_option [list $name false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE)
