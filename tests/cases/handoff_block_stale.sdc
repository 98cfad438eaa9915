# Constraints of the hand-off tests' block, with a reference register that the
# netlist no longer has (old_capture), as in an SDC kept from an earlier
# layout, so that the check fails
set_units -time ps -capacitance fF
create_clock -name clk_core -period 1250 [get_ports {clk_core}]
set_clock_uncertainty -setup 37.5 clk_core
set_clock_uncertainty -hold 10 clk_core
set_propagated_clock [get_clocks {clk_core}]
set_case_analysis 1 [get_ports {scan_en}]
set_input_delay 400 -clock [get_clocks {clk_core}] -max -reference_pin [get_pins {old_capture/CLK}] [get_ports {d}]
set_input_delay 0 -clock [get_clocks {clk_core}] -min [get_ports {d}]
set_input_delay 0 -clock [get_clocks {clk_core}] [get_ports {rst_n}]
set_output_delay 400 -clock [get_clocks {clk_core}] -max [get_ports {q ready}]
set_output_delay 0 -clock [get_clocks {clk_core}] -min [get_ports {q ready}]
set_max_delay -ignore_clock_latency 1875 -from [get_ports {rst_n}] -to [get_ports {ready}]
set_false_path -hold -from [get_ports {rst_n}]
set_load -pin_load 10 [get_ports {q ready}]
