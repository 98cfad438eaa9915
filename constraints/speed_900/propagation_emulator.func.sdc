# propagation_emulator, 900 MHz speed grade, functional mode (times in ps,
# loads in fF)

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Register port clock, asynchronous to clk_core
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# Scan shift and the test bypass of the reset synchronizers are off in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source [file join [file dirname [info script]] .. derate.tcl]
source [file join [file dirname [info script]] .. transition.tcl]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# West and east edges: 40%, 54.4% and 50% of the core period, the shares
# of the 800 MHz grade

# West edge
set_input_delay {*}$core -max 444 [get_ports {lane_valid[*] lane_slot[*] lane_sample[*]}]
set_input_delay {*}$core -min 0 [get_ports {lane_valid[*] lane_slot[*] lane_sample[*]}]
set_input_delay {*}$core -max 604 [get_ports epoch_strobe]
set_input_delay {*}$core -min 0 [get_ports epoch_strobe]

# East edge
set_output_delay {*}$core -max 556 [get_ports {band_valid[*] band_sample[*]}]
set_output_delay {*}$core -min 0 [get_ports {band_valid[*] band_sample[*]}]

# South edge: register port on clk_reg
set_input_delay {*}$register -max 4500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 4500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# South edge: scan, unused in this mode
# Chain 17 runs through the clk_reg flops, so its ports are timed on clk_reg.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core -max 300 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 300 [get_ports {scan_in[17]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$register -max 300 [get_ports {scan_out[17]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[17]}]

# South edge: resets
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
# The resets are asynchronous to both clocks. A bound of one core cycle,
# 1.111 ns, to the registers keeps their spread small, and hold is left to
# the synchronizers.
# From release 1.6 rst_core_n also reaches the clears of a synchronizer on
# clk_reg, whose registered output masks reg_ack; the bound holds there too.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_core_n rst_reg_n}] -to [all_registers]
# Each reset also gates its domain's outputs at once (band_valid and
# band_sample, reg_ack and reg_rdata): one core cycle beyond the band
# outputs' budget, and the register port's 1.25 ns beyond its own.
set_max_delay -ignore_clock_latency 1667 -from [get_ports rst_core_n] -to [get_ports {band_valid[*] band_sample[*]}]
set_max_delay -ignore_clock_latency 5750 -from [get_ports rst_reg_n] -to [get_ports {reg_ack reg_rdata[*]}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Crossings between clk_reg and clk_core
# Requests and acknowledges cross as levels through three-stage
# synchronizers, and the held access and read data are stable for several
# cycles before the synchronized level lets the other side read them. A bound
# of one core cycle, 1.111 ns, each way keeps every bit well inside that
# window, and the synchronizers take the place of hold.
# Into clk_core: the request level and the held access
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Into clk_reg: the done level, the core reset level and the read data
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
