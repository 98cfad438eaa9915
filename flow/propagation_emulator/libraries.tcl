# Kit and partition views at the slow corner

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        if {$vt eq "SLVT" && $group eq "SEQ"} {
            continue
        }
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
read_liberty $::env(PARTITION_LIB)
