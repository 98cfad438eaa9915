# Static IR drop of the top's grid, fed at the bumps, at the typical corner
# Each partition draws PARTITION_MW (default 30 mW), a budget in place of the
# figure of its own run, and the top's cells their power at the default
# activity. The bump files come from the floorplan stage (BUMP_DIR).

read_db $::env(STAGE_IN).odb
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        if {$vt eq "SLVT" && $group eq "SEQ"} {
            continue
        }
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
    }
}
read_liberty $::env(PARTITION_LIB)
set SIGNOFF_MODE func
set SIGNOFF_CORNER TT
set SIGNOFF_ROLE typical
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, so they take the extraction
# rules' values, about 0.36 ohm a square at the least width.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set partition_watts [expr {([info exists ::env(PARTITION_MW)] ? $::env(PARTITION_MW) : 30.0) / 1000.0}]
foreach inst [get_cells -filter "ref_name == channel_group"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $partition_watts
}

set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set reports $::env(REPORTS)
file mkdir $reports
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(BUMP_DIR)/bumps_$net.vsrc -voltage_file $reports/ir_$net.csv
}
