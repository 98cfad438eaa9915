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

# The budgets follow the routed top at the slow corner, counted like these
# from the mean clock arrival. The spine's mid stage, on the late tree,
# reaches the inputs of the farthest group (group 7, in the north-east) 607 ps
# after the mean arrival, and the register port in the south strip reaches the
# configuration bus of group 5 at 611 ps. Both get 650 ps, since the partition
# takes them into registers at once and needs about 100 ps of the rest. The
# synchronized reset arrives by 416 ps and gets 450 ps. in_epoch selects the
# ramp and slot state in its own cycle, so the partition keeps most of the
# cycle for it: the top's copy of the strobe stands beside each group and
# gets 250 ps. Behind the outputs the top needs 533 ps to bring out_* of group
# 2 to the hub's input registers, and 804 ps to bring cfg_ack of group 7 to
# the register port, setup and uncertainty included; they get 600 and 850 ps.
# Hold gets no credit for the top's clock to output.

# West edge
set_input_delay {*}$outside -max 650 [get_ports {in_valid in_slot[*] in_sample[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_slot[*] in_sample[*]}]
set_input_delay {*}$outside -max 250 [get_ports in_epoch]
set_input_delay {*}$outside -min 0 [get_ports in_epoch]

# East edge
set_output_delay {*}$outside -max 600 [get_ports {out_valid out_band[*] out_sample[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_band[*] out_sample[*]}]

# South edge: reset and configuration bus
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 650 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_run}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_run}]
set_output_delay {*}$outside -max 850 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# South edge: scan, unused in this mode, at half the cycle each way
set_input_delay {*}$outside -max 625 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
