# Final database, DEF and netlist of the top, then its parasitics and its
# timing at the slow and fast corners

read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
source flow/propagation_emulator/corners.tcl
source flow/channel_group/clock_nets.tcl
source flow/propagation_emulator/clock_arrival.tcl

# Extraction drops the router's patches from the database, so the layout is
# written first.
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

set reports $::env(REPORTS)
file mkdir $reports
puts "final: [check_antennas -report_file $reports/final_antenna.rpt] antenna violations"
drt::check_drc -output_file $reports/final_drc.rpt

# Parasitics
# The partitions are timed by their views, so the top's SPEF holds the
# top's own nets alone. Each scene reads it on its own.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef -corner slow $::env(STAGE_OUT).spef
read_spef -corner fast $::env(STAGE_OUT).spef

set stage final
source flow/channel_group/stage_report.tcl
source flow/propagation_emulator/clock_report.tcl
