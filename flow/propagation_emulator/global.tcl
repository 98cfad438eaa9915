# Global placement of the top's cells around the fixed partitions, with the
# scan chains stitched on the way

read_db $::env(STAGE_IN).odb
source flow/propagation_emulator/libraries.tcl
source flow/propagation_emulator/timing.tcl

# A first placement by wire length gives the flops their places for the chains.
global_placement -density 0.60
source flow/propagation_emulator/scan_stitch.tcl

# The top's cells fill under a tenth of the rows, so the density only sets
# how tightly each cluster packs. Placement stops at half the usual overflow,
# which leaves about half as many cells over the partitions for legalizing
# to carry off.
global_placement -timing_driven -density 0.60 -overflow 0.05
estimate_parasitics -placement
repair_design

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
