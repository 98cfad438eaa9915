# Slew limits: 90 ps on data, 60 ps on clock paths

if {[catch {sta::time_ui_sta 1.0} transition_unit] == 0 && abs($transition_unit - 1e-12) > 1e-15} {
    error "transition.tcl: the session's time unit is $transition_unit s; the limits are written in ps"
}
if {![llength [all_clocks]]} {
    error "transition.tcl: no clock is defined; source it after create_clock"
}

set_max_transition 90 [current_design]
set_max_transition -clock_path 60 [all_clocks]
