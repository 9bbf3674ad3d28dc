name,figure,value
rrc_bank,bench_cycles,5178
rrc_bank,bench_read_latency_cycles,10
rrc_bank,bench_segments_per_cycle,3.578
rrc_bank,cell_area_um2,1789.27
rrc_bank,core_area_um2,14943.3
rrc_bank,die_area_um2,15482
rrc_bank,excepted_endpoints,4
rrc_bank,exceptions,8
rrc_bank,hold_slack_ns,0.001853
rrc_bank,max_delays_ns,0.3
rrc_bank,period_ns,0.943
rrc_bank,power_mw,39.2515
rrc_bank,setup_slack_ns,0.005554
rrc_bank,synth_cells,7526
rrc_bank,timed_endpoints,14485
rrc_bank,wire_length_um,125222
rrc_directory,bench_cycles,5178
rrc_directory,bench_read_latency_cycles,10
rrc_directory,bench_segments_per_cycle,3.578
rrc_directory,cell_area_um2,9070.82
rrc_directory,core_area_um2,19455.6
rrc_directory,die_area_um2,20121.3
rrc_directory,excepted_endpoints,4
rrc_directory,exceptions,8
rrc_directory,hold_slack_ns,0.000534
rrc_directory,max_delays_ns,0.3
rrc_directory,period_ns,0.943
rrc_directory,power_mw,23.7667
rrc_directory,setup_slack_ns,0.003851
rrc_directory,synth_cells,47885
rrc_directory,timed_endpoints,53926
rrc_directory,wire_length_um,381657
