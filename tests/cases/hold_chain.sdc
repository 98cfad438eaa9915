# Hold chain test cases (times in ps, loads in fF)

set_units -time ps -capacitance fF

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 37.5 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk 0 [get_ports {scan_en scan_in d_in}]
set_output_delay -clock clk 0 [get_ports {q_out scan_out}]

source [file join [file dirname [info script]] ../../constraints/derate.tcl]
