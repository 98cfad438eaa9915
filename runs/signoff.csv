name,figure,value
channel_group,bench_allpass_sections,2
channel_group,bench_channel_rate_msps,200
channel_group,bench_latency_cycles,33
channel_group,cell_area_um2,4092.64
channel_group,core_area_um2,9159.93
channel_group,die_area_um2,9602.93
channel_group,excepted_endpoints,0
channel_group,exceptions,1
channel_group,hold_slack_ns,0.00724
channel_group,period_ns,1.25
channel_group,power_mw,23.9039
channel_group,setup_slack_ns,0.040544
channel_group,synth_cells,22937
channel_group,timed_endpoints,22390
channel_group,wire_length_um,107465
channel_group_900,bench_allpass_sections,2
channel_group_900,bench_channel_rate_msps,225
channel_group_900,bench_latency_cycles,33
channel_group_900,cell_area_um2,4031.97
channel_group_900,core_area_um2,9159.93
channel_group_900,die_area_um2,9602.93
channel_group_900,excepted_endpoints,0
channel_group_900,exceptions,1
channel_group_900,hold_slack_ns,0.009225
channel_group_900,period_ns,1.111
channel_group_900,power_mw,20.0593
channel_group_900,setup_slack_ns,0.023044
channel_group_900,synth_cells,22647
channel_group_900,timed_endpoints,22459
channel_group_900,wire_length_um,105486
channel_group_900_spare,bench_allpass_sections,2
channel_group_900_spare,bench_channel_rate_msps,225
channel_group_900_spare,bench_latency_cycles,33
channel_group_900_spare,cell_area_um2,4168.16
channel_group_900_spare,core_area_um2,9159.93
channel_group_900_spare,die_area_um2,9602.93
channel_group_900_spare,excepted_endpoints,0
channel_group_900_spare,exceptions,1
channel_group_900_spare,hold_slack_ns,0.007806
channel_group_900_spare,period_ns,1.111
channel_group_900_spare,power_mw,20.3301
channel_group_900_spare,setup_slack_ns,0.029624
channel_group_900_spare,synth_cells,22647
channel_group_900_spare,timed_endpoints,22609
channel_group_900_spare,wire_length_um,106750
channel_group_lp1,bench_allpass_sections,2
channel_group_lp1,bench_channel_rate_msps,200
channel_group_lp1,bench_latency_cycles,33
channel_group_lp1,cell_area_um2,4010.78
channel_group_lp1,cell_power_mw,8.94829
channel_group_lp1,core_area_um2,9159.93
channel_group_lp1,die_area_um2,9602.93
channel_group_lp1,excepted_endpoints,0
channel_group_lp1,exceptions,1
channel_group_lp1,hold_slack_ns,0.007102
channel_group_lp1,period_ns,1.25
channel_group_lp1,power_mw,18.3971
channel_group_lp1,setup_slack_ns,0.040227
channel_group_lp1,synth_cells,22964
channel_group_lp1,timed_endpoints,22399
channel_group_lp1,wire_length_um,109359
propagation_emulator,bench_allpass_sections,2
propagation_emulator,bench_channel_rate_msps,200
propagation_emulator,bench_latency_cycles,33
propagation_emulator,cell_area_um2,2017.35
propagation_emulator,core_area_um2,118249
propagation_emulator,die_area_um2,118249
propagation_emulator,excepted_endpoints,5803
propagation_emulator,exceptions,21
propagation_emulator,hold_slack_ns,0.003561
propagation_emulator,latency_headroom_cycles,3
propagation_emulator,max_delays_ns,18.575
propagation_emulator,period_ns,1.25
propagation_emulator,power_mw,197.344
propagation_emulator,setup_slack_ns,0.124175
propagation_emulator,synth_cells,7314
propagation_emulator,timed_endpoints,9539
propagation_emulator,wire_length_um,233028
propagation_emulator_16,bench_allpass_sections,2
propagation_emulator_16,bench_channel_rate_msps,200
propagation_emulator_16,bench_latency_cycles,33
propagation_emulator_16,cell_area_um2,1277.47
propagation_emulator_16,core_area_um2,57095.1
propagation_emulator_16,die_area_um2,57095.1
propagation_emulator_16,excepted_endpoints,4664
propagation_emulator_16,exceptions,21
propagation_emulator_16,hold_slack_ns,0.009839
propagation_emulator_16,latency_headroom_cycles,3
propagation_emulator_16,max_delays_ns,18.575
propagation_emulator_16,period_ns,1.25
propagation_emulator_16,power_mw,77.3838
propagation_emulator_16,setup_slack_ns,0.042871
propagation_emulator_16,synth_cells,4461
propagation_emulator_16,timed_endpoints,6848
propagation_emulator_16,wire_length_um,110533
propagation_emulator_900,bench_allpass_sections,2
propagation_emulator_900,bench_channel_rate_msps,225
propagation_emulator_900,bench_latency_cycles,33
propagation_emulator_900,cell_area_um2,2038.68
propagation_emulator_900,core_area_um2,118249
propagation_emulator_900,die_area_um2,118249
propagation_emulator_900,excepted_endpoints,5821
propagation_emulator_900,exceptions,21
propagation_emulator_900,hold_slack_ns,0.007286
propagation_emulator_900,latency_headroom_cycles,3
propagation_emulator_900,max_delays_ns,18.228
propagation_emulator_900,period_ns,1.111
propagation_emulator_900,power_mw,167.118
propagation_emulator_900,setup_slack_ns,0.087567
propagation_emulator_900,synth_cells,7197
propagation_emulator_900,timed_endpoints,9569
propagation_emulator_900,wire_length_um,237040
propagation_emulator_900_metal_eco,bench_allpass_sections,2
propagation_emulator_900_metal_eco,bench_channel_rate_msps,225
propagation_emulator_900_metal_eco,bench_latency_cycles,33
propagation_emulator_900_metal_eco,cell_area_um2,2260.7
propagation_emulator_900_metal_eco,core_area_um2,118249
propagation_emulator_900_metal_eco,die_area_um2,118249
propagation_emulator_900_metal_eco,excepted_endpoints,6518
propagation_emulator_900_metal_eco,exceptions,21
propagation_emulator_900_metal_eco,hold_slack_ns,0.010097
propagation_emulator_900_metal_eco,latency_headroom_cycles,3
propagation_emulator_900_metal_eco,max_delays_ns,18.228
propagation_emulator_900_metal_eco,period_ns,1.111
propagation_emulator_900_metal_eco,power_mw,170.073
propagation_emulator_900_metal_eco,setup_slack_ns,0.079659
propagation_emulator_900_metal_eco,synth_cells,7192
propagation_emulator_900_metal_eco,timed_endpoints,10250
propagation_emulator_900_metal_eco,wire_length_um,246263
propagation_emulator_900_spare,bench_allpass_sections,2
propagation_emulator_900_spare,bench_channel_rate_msps,225
propagation_emulator_900_spare,bench_latency_cycles,33
propagation_emulator_900_spare,cell_area_um2,2261.46
propagation_emulator_900_spare,core_area_um2,118249
propagation_emulator_900_spare,die_area_um2,118249
propagation_emulator_900_spare,excepted_endpoints,6487
propagation_emulator_900_spare,exceptions,21
propagation_emulator_900_spare,hold_slack_ns,0.010571
propagation_emulator_900_spare,latency_headroom_cycles,3
propagation_emulator_900_spare,max_delays_ns,18.228
propagation_emulator_900_spare,period_ns,1.111
propagation_emulator_900_spare,power_mw,170.03
propagation_emulator_900_spare,setup_slack_ns,0.082525
propagation_emulator_900_spare,synth_cells,7152
propagation_emulator_900_spare,timed_endpoints,10235
propagation_emulator_900_spare,wire_length_um,249534
propagation_emulator_eco1,bench_allpass_sections,2
propagation_emulator_eco1,bench_channel_rate_msps,200
propagation_emulator_eco1,bench_latency_cycles,33
propagation_emulator_eco1,cell_area_um2,2027.51
propagation_emulator_eco1,core_area_um2,118249
propagation_emulator_eco1,die_area_um2,118249
propagation_emulator_eco1,excepted_endpoints,5821
propagation_emulator_eco1,exceptions,21
propagation_emulator_eco1,hold_slack_ns,0.003654
propagation_emulator_eco1,latency_headroom_cycles,3
propagation_emulator_eco1,max_delays_ns,18.575
propagation_emulator_eco1,period_ns,1.25
propagation_emulator_eco1,power_mw,197.358
propagation_emulator_eco1,setup_slack_ns,0.124277
propagation_emulator_eco1,synth_cells,7372
propagation_emulator_eco1,timed_endpoints,9569
propagation_emulator_eco1,wire_length_um,235608
propagation_emulator_lp1,bench_allpass_sections,2
propagation_emulator_lp1,bench_channel_rate_msps,200
propagation_emulator_lp1,bench_latency_cycles,33
propagation_emulator_lp1,cell_area_um2,2052.02
propagation_emulator_lp1,core_area_um2,118249
propagation_emulator_lp1,die_area_um2,118249
propagation_emulator_lp1,excepted_endpoints,5852
propagation_emulator_lp1,exceptions,21
propagation_emulator_lp1,hold_slack_ns,0.010022
propagation_emulator_lp1,latency_headroom_cycles,3
propagation_emulator_lp1,max_delays_ns,18.575
propagation_emulator_lp1,period_ns,1.25
propagation_emulator_lp1,power_mw,153.348
propagation_emulator_lp1,setup_slack_ns,0.096408
propagation_emulator_lp1,synth_cells,7326
propagation_emulator_lp1,timed_endpoints,9584
propagation_emulator_lp1,wire_length_um,242473
