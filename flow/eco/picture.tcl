# Picture of the ECO'd top around the hub and the register port, with the
# ECO's new cells highlighted
# Run by OpenROAD with its GUI, which highlighting needs, offscreen, with DEF,
# PARTITION_LEF, ADDED (the ECO record) and PICTURE.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

# Cells the ECO added, from its record
set stream [open $::env(ADDED)]
set in_added 0
set added 0
foreach line [split [read $stream] \n] {
    if {[regexp {^[a-z]} $line]} {
        set in_added [string match added:* $line]
        continue
    }
    if {$in_added && [llength $line] == 2} {
        select -type Inst -name [lindex $line 0] -highlight 0
        incr added
    }
}
close $stream
puts "picture: $added cells highlighted"

set options {}
foreach name {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M8 Layers/M9 Layers/V7 Layers/V8 Instances/Physical/Fill\ cell} {
    lappend options -display_option [list $name false]
}
save_image -resolution 0.3 -area {150 0 472.446 175} {*}$options $::env(PICTURE)
