# Kit and macro views at the slow and fast corners
# Setup is repaired at the slow corner and hold at the fast one, in one
# session. The macros have one view, which serves both corners. The
# constraints apply the slow corner's derates to both, which makes hold at
# the fast corner a few ps harder than sign-off reads it.

define_corners slow fast
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT RVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            if {$vt eq "SLVT" && $group eq "SEQ"} {
                continue
            }
            read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
        }
    }
    foreach macro {fakeregfile_128x64 fakeram_256x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
