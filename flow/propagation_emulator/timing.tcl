# Constraints and wire values at the slow corner, with its derates

set SIGNOFF_MODE func
set SIGNOFF_CORNER SS
set SIGNOFF_ROLE slow
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Scan enable
# As in the partitions, the flow sets scan_en free, so that its net gets a
# buffer tree. It gets no input delay here: these are the functional
# constraints, under which sign-off holds it by case analysis, and timed at
# the core clock its tree to the far groups, whose views ask for some 520 ps
# inside at the slow corner, was the worst path of the top. In shift,
# sign-off times it as an input of both clocks, with the shift constraints'
# budgets.
unset_case_analysis [get_ports scan_en]

# Repair cells as in the partitions, with flops and buffers kept LVT
set_dont_use {*_R BUFx*_SL INVx*_SL HB*_SL SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
