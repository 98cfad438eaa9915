# Constraints and wire values at the slow corner

set SIGNOFF_MODE func
set SIGNOFF_CORNER SS
set SIGNOFF_ROLE slow
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Scan enable
# The flow sets scan_en free, so that its net gets a buffer tree and the scan
# paths are timed and repaired with the functional ones. Sign-off holds it off
# in the functional mode and times it as an input in the shift mode.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core 400 [get_ports scan_en]

# Repair cells
# Flops and buffers stay LVT, so that SLVT goes only where synthesis put it
# or where a gate is resized on a late path. RVT serves the RTL's clock gates.
set_dont_use {*_R BUFx*_SL INVx*_SL HB*_SL SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
