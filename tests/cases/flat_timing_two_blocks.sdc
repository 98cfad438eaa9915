# Constraints of the two-block flat timing case (times in ps)
set_units -time ps -capacitance fF
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 37.5 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
source [file join [file dirname [info script]] ../../constraints/derate.tcl]
set_input_delay -clock clk_core -max 400 [get_ports d]
set_input_delay -clock clk_core -min 100 [get_ports d]
set_output_delay -clock clk_core -max 400 [get_ports q]
set_output_delay -clock clk_core -min 0 [get_ports q]
