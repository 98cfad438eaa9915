# propagation_emulator, 900 MHz speed grade, functional mode with the west and
# east budgets of the specification in absolute terms (500, 680 and 625 ps)
# in place of the grade's shares of the period. Not a sign-off mode: a check
# of how much of the neighbours' time the grade's limits take.

source [file join [file dirname [info script]] .. propagation_emulator.func.sdc]

set_input_delay {*}$core -max 500 [get_ports {lane_valid[*] lane_slot[*] lane_sample[*]}]
set_input_delay {*}$core -max 680 [get_ports epoch_strobe]
set_output_delay {*}$core -max 625 [get_ports {band_valid[*] band_sample[*]}]
