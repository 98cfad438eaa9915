# Each level's SDC in each mode loads cleanly on a netlist with that level's ports
# sta -no_init -exit tests/scripts/sdc_load.tcl, with LEVEL set, and SDC_DIR
# for a folder other than constraints

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
set level $::env(LEVEL)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
read_verilog tests/cases/${level}_ports.v
link_design $level

foreach mode {func shift} {
    foreach corner {SS FF TT} {
        set SIGNOFF_MODE $mode
        set SIGNOFF_CORNER $corner
        read_sdc $sdc_dir/$level.$mode.sdc
        puts "PASS $sdc_dir/$level.$mode.sdc at $corner"
    }
}
