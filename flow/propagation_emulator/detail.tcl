# Detailed placement of the top and its timing at the slow corner

read_db $::env(STAGE_IN).odb
source flow/propagation_emulator/libraries.tcl
source flow/propagation_emulator/timing.tcl

# Global placement leaves some cells over the partitions, and legalizing
# carries them tens of microns to the nearest rows, so repair runs again from
# the legal places.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

# Reports, ideal clocks
set reports $::env(REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/hold.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 1 -format end >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Paths into and out of the partitions
report_checks -path_delay max -to [get_cells u_group*] -group_path_count 10 -format end > $reports/partitions.rpt
report_checks -path_delay max -from [get_cells u_group*] -group_path_count 10 -format end >> $reports/partitions.rpt
