# Detailed placement of channel_group and its timing at the slow corner

read_db $::env(STAGE_IN).odb
source flow/channel_group/views.tcl
source flow/channel_group/timing.tcl

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

source flow/channel_group/report.tcl
