# Final database, DEF and netlist of channel_group, then its parasitics and
# timing at the slow and fast corners

read_db $::env(STAGE_IN).odb
source flow/channel_group/corners.tcl
set ::clock_tree_built 1
source flow/channel_group/timing.tcl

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
# The kit has one set of extraction rules. Each corner reads the SPEF on its
# own, so that the fast corner's hold is timed on it too.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef -corner slow $::env(STAGE_OUT).spef
read_spef -corner fast $::env(STAGE_OUT).spef

source flow/channel_group/stage_report.tcl
