name,figure,value
channel_group,bench_allpass_sections,2
channel_group,bench_channel_rate_msps,200
channel_group,bench_latency_cycles,33
channel_group,cell_area_um2,4204.11
channel_group,core_area_um2,8570.37
channel_group,die_area_um2,8998.91
channel_group,excepted_endpoints,0
channel_group,exceptions,2
channel_group,hold_slack_ns,0.006021
channel_group,period_ns,1.25
channel_group,power_mw,24.0682
channel_group,setup_slack_ns,0.057419
channel_group,synth_cells,22814
channel_group,timed_endpoints,18026
channel_group,wire_length_um,106021
propagation_emulator,bench_allpass_sections,2
propagation_emulator,bench_channel_rate_msps,200
propagation_emulator,bench_latency_cycles,33
propagation_emulator,cell_area_um2,2208.56
propagation_emulator,core_area_um2,111954
propagation_emulator,die_area_um2,111954
propagation_emulator,excepted_endpoints,964
propagation_emulator,exceptions,20
propagation_emulator,hold_slack_ns,0.007084
propagation_emulator,latency_headroom_cycles,3
propagation_emulator,max_delays_ns,8.875
propagation_emulator,period_ns,1.25
propagation_emulator,power_mw,199.234
propagation_emulator,setup_slack_ns,0.135185
propagation_emulator,synth_cells,7313
propagation_emulator,timed_endpoints,7926
propagation_emulator,wire_length_um,236494
