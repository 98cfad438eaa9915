# Constraints and wire values at the slow corner, with its derates

set SIGNOFF_MODE func
set SIGNOFF_CORNER SS
set SIGNOFF_ROLE slow
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Repair cells as in the partitions, with flops and buffers kept LVT
set_dont_use {*_R BUFx*_SL INVx*_SL HB*_SL SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
