# Global placement of the spare base of the 900 MHz channel_group, with the
# spare modules and the scan chains entering on the way

read_db $::env(STAGE_IN).odb
source flow/channel_group/views.tcl
source flow/channel_group/timing.tcl

# A first placement by wire length gives the flops their places for the chains.
global_placement -density 0.65 -skip_io
source flow/spare/insert.tcl
source flow/channel_group/scan_stitch.tcl

# Ports and timing-driven placement
# Timing-driven placement weights the nets but keeps none of its own repairs.
# Those buffered from the wire estimates of an unfinished placement and left
# 3,272 repeaters in release 1.0. Repair of the finished placement, behind
# the tree and at global route adds what timing needs.
buffer_ports
global_placement -timing_driven -density 0.65 -keep_resize_below_overflow 0
estimate_parasitics -placement
repair_design

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
