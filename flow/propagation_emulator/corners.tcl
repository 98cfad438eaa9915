# Kit and partition views at the slow and fast corners, after the placement
# Each corner is a scene with its own mode, so that it reads the constraints
# with its own derates, as sign-off times it. Setup is repaired at the slow
# corner and hold at both.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set scene_corners {slow SS fast FF}
set scene_libraries [dict create]
foreach {scene corner} $scene_corners {
    set files {}
    foreach vt {LVT SLVT RVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            if {$vt eq "SLVT" && $group eq "SEQ"} {
                continue
            }
            lappend files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
        }
    }
    lappend files $::env(PARTITION_VIEWS)/channel_group_$scene.lib
    foreach file $files {
        read_liberty $file
    }
    dict set scene_libraries $scene $files
}

# Constraints of every scene, read again once the tree stands
# As in the placement, scan_en is set free so that its net gets a buffer
# tree, and it has no input delay.
proc read_constraints {} {
    foreach {scene corner} $::scene_corners {
        set_mode $scene
        set ::SIGNOFF_MODE func
        set ::SIGNOFF_CORNER $corner
        set ::SIGNOFF_ROLE $scene
        read_sdc $::env(SDC)
        unset_case_analysis [get_ports scan_en]
    }
    set_mode slow
}

read_constraints
foreach {scene corner} $scene_corners {
    define_scene $scene -mode $scene -liberty [dict get $scene_libraries $scene]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Repair cells as in the placement
set_dont_use {*_R BUFx*_SL INVx*_SL HB*_SL SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
