# Global placement of the sixteen-channel top's cells around the fixed
# partitions, with the spare modules and the scan chains entering on the way

read_db $::env(STAGE_IN).odb
source flow/propagation_emulator/libraries.tcl
source flow/propagation_emulator/timing.tcl

# A first placement by wire length gives the flops their places for the chains.
global_placement -density 0.60
source flow/spare/insert.tcl
source flow/propagation_emulator_16/scan_stitch.tcl

# Every port that switches gets a buffer of its own, as sign-off asks.
# Without them the register port's pins met its logic directly. Timing
# repair takes out an input buffer that gains it nothing (that of reg_req
# went so), so the input buffers are kept as they are. The output buffers
# stay free, since repair has to size them for the wire to their pins.
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}

# The top's cells fill under a tenth of the rows, so the density only sets
# how tightly each cluster packs. Placement stops at half the usual overflow,
# which leaves about half as many cells over the partitions for legalizing
# to carry off.
global_placement -timing_driven -density 0.60 -overflow 0.05
estimate_parasitics -placement
repair_design

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
