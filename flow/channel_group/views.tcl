# Kit and macro views at the slow corner

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        if {$vt eq "SLVT" && $group eq "SEQ"} {
            continue
        }
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}
