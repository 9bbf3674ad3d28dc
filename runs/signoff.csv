name,figure,value
rrc_bank,bench_cycles,5083
rrc_bank,bench_read_latency_cycles,10
rrc_bank,bench_segments_per_cycle,3.817
rrc_bank,cell_area_um2,1824.18
rrc_bank,core_area_um2,14943.3
rrc_bank,die_area_um2,15482
rrc_bank,excepted_endpoints,4
rrc_bank,exceptions,7
rrc_bank,hold_slack_ns,0.00263
rrc_bank,max_delays_ns,0.3
rrc_bank,period_ns,0.943
rrc_bank,power_mw,39.2977
rrc_bank,setup_slack_ns,0.006762
rrc_bank,synth_cells,7532
rrc_bank,timed_endpoints,16484
rrc_bank,wire_length_um,128468
rrc_directory,bench_cycles,5083
rrc_directory,bench_read_latency_cycles,10
rrc_directory,bench_segments_per_cycle,3.817
rrc_directory,cell_area_um2,9114.31
rrc_directory,core_area_um2,19455.6
rrc_directory,die_area_um2,20121.3
rrc_directory,excepted_endpoints,4
rrc_directory,exceptions,7
rrc_directory,hold_slack_ns,0.002408
rrc_directory,max_delays_ns,0.3
rrc_directory,period_ns,0.943
rrc_directory,power_mw,24.2907
rrc_directory,setup_slack_ns,0.003816
rrc_directory,synth_cells,47926
rrc_directory,timed_endpoints,63129
rrc_directory,wire_length_um,384733
rrc_top,bench_cycles,5178
rrc_top,bench_read_latency_cycles,10
rrc_top,bench_segments_per_cycle,3.578
rrc_top,cell_area_um2,9034.05
rrc_top,core_area_um2,103856
rrc_top,die_area_um2,106833
rrc_top,excepted_endpoints,222
rrc_top,exceptions,25
rrc_top,hold_slack_ns,-0.104764
rrc_top,max_delays_ns,11.543
rrc_top,period_ns,0.943
rrc_top,power_mw,206.321
rrc_top,setup_slack_ns,-0.503508
rrc_top,synth_cells,33361
rrc_top,timed_endpoints,80709
rrc_top,wire_length_um,1.42957e+06
