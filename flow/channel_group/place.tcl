# Global placement of channel_group, with the scan chains stitched on the way

read_db $::env(STAGE_IN).odb
source flow/channel_group/views.tcl
source flow/channel_group/timing.tcl

# A first placement by wire length gives the flops their places for the chains.
global_placement -density 0.65 -skip_io
source flow/channel_group/scan_stitch.tcl

# Ports and timing-driven placement
buffer_ports
global_placement -timing_driven -density 0.65
estimate_parasitics -placement
repair_design

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
