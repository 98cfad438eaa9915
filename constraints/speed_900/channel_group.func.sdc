# channel_group, 900 MHz speed grade, functional mode (times in ps, loads in
# fF)

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source [file join [file dirname [info script]] .. derate.tcl]
source [file join [file dirname [info script]] .. transition.tcl]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# The budgets follow the routed 900 MHz top at SS, counted like these from
# the mean clock arrival at each group's registers (scripts/port_budgets.tcl,
# flat across the hierarchy). The spine brings in_* to group 7 by 553 ps and
# the register port the configuration bus to group 3 by 633 ps; the partition
# takes both into registers at once. The synchronized reset arrives by
# 389 ps, and the strobe's copy beside each group by 244 ps, so in_epoch keeps
# most of the cycle for the ramp and slot state. Behind the outputs the top
# needs 688 ps to bring out_* of group 7 to the hub's input registers and
# 849 ps to bring cfg_ack of group 7 to the register port, setup and
# uncertainty included.
# Hold gets no credit for the top's clock to output.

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

# South edge: scan, unused in this mode, at half the cycle each way
set_input_delay {*}$outside -max 556 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 556 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
