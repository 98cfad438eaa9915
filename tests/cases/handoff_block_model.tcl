# Model of the hand-off tests' block at the slow corner, written as the
# hand-off writes a level's model; ROOT is the repository, OUT the model
set cases $::env(ROOT)/tests/cases
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]] 0]
}
read_verilog $cases/handoff_block.v
link_design handoff_block
set SIGNOFF_CORNER SS
read_sdc $cases/handoff_block.sdc
source $::env(ROOT)/constraints/derate.tcl
source $::env(ROOT)/constraints/transition.tcl
foreach pin [get_ports -quiet {scan_en test_mode}] {
    unset_case_analysis $pin
}
set sta_preset_clear_arcs_enabled 1
write_timing_model -library_name handoff_block_SS -cell_name handoff_block $::env(OUT)
