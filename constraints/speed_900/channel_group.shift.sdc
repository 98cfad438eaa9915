# channel_group, 900 MHz speed grade, scan shift mode (times in ps, loads in
# fF)

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source [file join [file dirname [info script]] .. derate.tcl]
source [file join [file dirname [info script]] .. transition.tcl]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# The functional ports keep the budgets of the functional mode.

# West edge
set_input_delay {*}$outside -max 600 [get_ports {in_valid in_slot[*] in_sample[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_slot[*] in_sample[*]}]
set_input_delay {*}$outside -max 250 [get_ports in_epoch]
set_input_delay {*}$outside -min 0 [get_ports in_epoch]

# East edge
set_output_delay {*}$outside -max 725 [get_ports {out_valid out_band[*] out_sample[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_band[*] out_sample[*]}]

# South edge: reset and configuration bus
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 650 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_run}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_run}]
set_output_delay {*}$outside -max 875 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# South edge: scan chains, which cross the top from its own pins
# scan_en is timed too, so that its tree reaches every scan flop within the
# shift cycle; a tester holds it for the whole load and unload, and switches
# it with the same budget as the scan data.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
