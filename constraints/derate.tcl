# End-of-life derates on top of 5% OCV, by corner

set derate_corner ""
foreach name {SIGNOFF_ROLE SIGNOFF_CORNER} {
    if {$derate_corner eq "" && [info exists ::$name]} {
        set derate_corner [set ::$name]
    }
    if {$derate_corner eq "" && [info exists ::env($name)]} {
        set derate_corner $::env($name)
    }
}
if {$derate_corner eq ""} {
    error "derate.tcl: no corner given; set SIGNOFF_CORNER or SIGNOFF_ROLE (slow, fast or typical)"
}

switch -- [string tolower $derate_corner] {
    slow - ss - wc {
        set derate_late_clock 1.1235
        set derate_late_data 1.1235
    }
    fast - ff - bc {
        set derate_late_clock 1.092
        set derate_late_data 1.05
    }
    typical - tt - tc {
        set derate_late_clock 1.05
        set derate_late_data 1.05
    }
    default {
        error "derate.tcl: unknown corner '$derate_corner'; expected slow, fast or typical (SS, FF, TT)"
    }
}

# Cells and nets
# At the slow corner aging (1.07) and OCV (1.05) both slow every cell. At the
# fast corner aging is applied to the clock cells alone, where it costs hold,
# and the typical corner takes OCV alone.
set_timing_derate -late -clock -cell_delay $derate_late_clock
set_timing_derate -late -data -cell_delay $derate_late_data
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# Macros with a typical view only
# Their single view does not follow the corner, so their delays get a further
# 10% each way on top of the corner's figure, and their setup and hold checks
# grow by the same 10% (the setup check by the corner's late figure as well).
# The early factor of a check scales the hold requirement, so above 1 it makes
# hold harder.
foreach derate_macro {fakeregfile_128x64 fakeram_256x64} {
    set derate_cells [get_lib_cells -quiet */$derate_macro]
    if {[llength $derate_cells]} {
        set_timing_derate -late -cell_delay [expr {$derate_late_data * 1.10}] $derate_cells
        set_timing_derate -early -cell_delay [expr {0.95 * 0.90}] $derate_cells
        set_timing_derate -late -cell_check [expr {$derate_late_data * 1.10}] $derate_cells
        set_timing_derate -early -cell_check 1.10 $derate_cells
    }
}
