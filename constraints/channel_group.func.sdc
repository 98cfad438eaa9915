# channel_group, functional mode (times in ps, loads in fF)

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 37.5 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source [file join [file dirname [info script]] derate.tcl]
source [file join [file dirname [info script]] transition.tcl]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# The top drives in_*, cfg_* and rst_n from registers placed next to the
# partition: 65 ps clock to output, 50 ps of buffer and wire, 30 ps between the
# two trees. in_epoch selects the ramp and slot state in its own cycle, so it
# keeps that 145 ps plus 55 ps of margin. The other inputs feed registers
# almost at once, so the top may use 400 ps. The outputs leave from registers:
# 65 ps clock to output, 100 ps to the east or south pins and 30 ps of skew
# leave the top 800 ps of the cycle to reach the hub or the register port.
# Hold gets no credit for the top's clock to output.

# West edge
set_input_delay {*}$outside -max 400 [get_ports {in_valid in_slot[*] in_sample[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_slot[*] in_sample[*]}]
set_input_delay {*}$outside -max 200 [get_ports in_epoch]
set_input_delay {*}$outside -min 0 [get_ports in_epoch]

# East edge
set_output_delay {*}$outside -max 800 [get_ports {out_valid out_slot[*] out_band[*] out_sample[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_slot[*] out_band[*] out_sample[*]}]

# South edge: reset and configuration bus
set_input_delay {*}$outside -max 400 [get_ports {rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_run}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_run}]
set_output_delay {*}$outside -max 800 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# South edge: scan, unused in this mode, at half the cycle each way
set_input_delay {*}$outside -max 625 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
