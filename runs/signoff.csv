name,figure,value
dba_tile,bench_cycles,12993
dba_tile,bench_lanes,16
dba_tile,bench_workload_end_ns,11558
dba_tile,bench_workload_start_ns,8
dba_tile,cell_area_um2,1928.77
dba_tile,core_area_um2,3117.87
dba_tile,die_area_um2,3367.37
dba_tile,excepted_endpoints,0
dba_tile,exceptions,2
dba_tile,hold_slack_ns,0.009505
dba_tile,period_ns,0.889
dba_tile,power_mw,4.67558
dba_tile,setup_slack_ns,0.033278
dba_tile,synth_cells,12344
dba_tile,timed_endpoints,6814
dba_tile,wire_length_um,54796.9
dba_tile_1200,bench_cycles,12993
dba_tile_1200,bench_lanes,16
dba_tile_1200,bench_workload_end_ns,10830
dba_tile_1200,bench_workload_start_ns,7
dba_tile_1200,cell_area_um2,1964.31
dba_tile_1200,core_area_um2,3117.87
dba_tile_1200,die_area_um2,3367.37
dba_tile_1200,excepted_endpoints,0
dba_tile_1200,exceptions,2
dba_tile_1200,hold_slack_ns,0.009507
dba_tile_1200,period_ns,0.833
dba_tile_1200,power_mw,5.04573
dba_tile_1200,setup_slack_ns,0.035132
dba_tile_1200,synth_cells,12694
dba_tile_1200,timed_endpoints,6814
dba_tile_1200,wire_length_um,55433.7
dba_top,bench_cycles,46779
dba_top,bench_lanes,16
dba_top,bench_layer_cycles,9238
dba_top,bench_workload_end_ns,42071
dba_top,bench_workload_start_ns,484
dba_top,cell_area_um2,4342.23
dba_top,core_area_um2,63419
dba_top,die_area_um2,65645.4
dba_top,excepted_endpoints,60
dba_top,exceptions,12
dba_top,hold_slack_ns,0.009806
dba_top,layer_cycles_at_16_lanes,9238
dba_top,max_delays_ns,4.889
dba_top,period_ns,0.889
dba_top,power_mw,144.69
dba_top,setup_slack_ns,0.024128
dba_top,synth_cells,14680
dba_top,timed_endpoints,29827
dba_top,wire_length_um,397396
dba_top_1200,bench_cycles,46779
dba_top_1200,bench_lanes,16
dba_top_1200,bench_layer_cycles,9238
dba_top_1200,bench_workload_end_ns,39623
dba_top_1200,bench_workload_start_ns,656
dba_top_1200,cell_area_um2,4382.94
dba_top_1200,core_area_um2,63419
dba_top_1200,die_area_um2,65645.4
dba_top_1200,excepted_endpoints,92
dba_top_1200,exceptions,12
dba_top_1200,hold_slack_ns,0.012088
dba_top_1200,layer_cycles_at_16_lanes,9238
dba_top_1200,max_delays_ns,4.833
dba_top_1200,period_ns,0.833
dba_top_1200,power_mw,155.008
dba_top_1200,setup_slack_ns,0.02012
dba_top_1200,synth_cells,14775
dba_top_1200,timed_endpoints,30014
dba_top_1200,wire_length_um,394360
dba_top_1200_fix,bench_cycles,46779
dba_top_1200_fix,bench_lanes,16
dba_top_1200_fix,bench_layer_cycles,9238
dba_top_1200_fix,bench_workload_end_ns,39623
dba_top_1200_fix,bench_workload_start_ns,656
dba_top_1200_fix,cell_area_um2,4382.94
dba_top_1200_fix,core_area_um2,63419
dba_top_1200_fix,die_area_um2,65645.4
dba_top_1200_fix,excepted_endpoints,94
dba_top_1200_fix,exceptions,12
dba_top_1200_fix,hold_slack_ns,0.012088
dba_top_1200_fix,layer_cycles_at_16_lanes,9238
dba_top_1200_fix,max_delays_ns,4.833
dba_top_1200_fix,period_ns,0.833
dba_top_1200_fix,power_mw,155.008
dba_top_1200_fix,setup_slack_ns,0.02012
dba_top_1200_fix,synth_cells,14775
dba_top_1200_fix,timed_endpoints,30016
dba_top_1200_fix,wire_length_um,394529
dba_top_1200_metal,bench_cycles,46779
dba_top_1200_metal,bench_lanes,16
dba_top_1200_metal,bench_layer_cycles,9238
dba_top_1200_metal,bench_workload_end_ns,39623
dba_top_1200_metal,bench_workload_start_ns,656
dba_top_1200_metal,cell_area_um2,4382.94
dba_top_1200_metal,core_area_um2,63419
dba_top_1200_metal,die_area_um2,65645.4
dba_top_1200_metal,excepted_endpoints,92
dba_top_1200_metal,exceptions,12
dba_top_1200_metal,hold_slack_ns,0.012088
dba_top_1200_metal,layer_cycles_at_16_lanes,9238
dba_top_1200_metal,max_delays_ns,4.833
dba_top_1200_metal,period_ns,0.833
dba_top_1200_metal,power_mw,155.008
dba_top_1200_metal,setup_slack_ns,0.02012
dba_top_1200_metal,synth_cells,14794
dba_top_1200_metal,timed_endpoints,30016
dba_top_1200_metal,wire_length_um,394399
dba_top_eco,bench_cycles,46779
dba_top_eco,bench_lanes,16
dba_top_eco,bench_layer_cycles,9238
dba_top_eco,bench_workload_end_ns,42243
dba_top_eco,bench_workload_start_ns,657
dba_top_eco,cell_area_um2,4361.71
dba_top_eco,core_area_um2,63419
dba_top_eco,die_area_um2,65645.4
dba_top_eco,excepted_endpoints,92
dba_top_eco,exceptions,12
dba_top_eco,hold_slack_ns,0.013383
dba_top_eco,layer_cycles_at_16_lanes,9238
dba_top_eco,max_delays_ns,4.889
dba_top_eco,period_ns,0.889
dba_top_eco,power_mw,144.698
dba_top_eco,setup_slack_ns,0.023392
dba_top_eco,synth_cells,14760
dba_top_eco,timed_endpoints,29934
dba_top_eco,wire_length_um,398708
dba_top_fix,bench_cycles,46779
dba_top_fix,bench_lanes,16
dba_top_fix,bench_layer_cycles,9238
dba_top_fix,bench_workload_end_ns,42243
dba_top_fix,bench_workload_start_ns,657
dba_top_fix,cell_area_um2,4211.48
dba_top_fix,core_area_um2,63419
dba_top_fix,die_area_um2,65645.4
dba_top_fix,excepted_endpoints,94
dba_top_fix,exceptions,12
dba_top_fix,hold_slack_ns,0.012422
dba_top_fix,layer_cycles_at_16_lanes,9238
dba_top_fix,max_delays_ns,4.889
dba_top_fix,period_ns,0.889
dba_top_fix,power_mw,144.582
dba_top_fix,setup_slack_ns,0.02363
dba_top_fix,synth_cells,14758
dba_top_fix,timed_endpoints,30016
dba_top_fix,wire_length_um,401028
dba_top_metal,bench_cycles,46779
dba_top_metal,bench_lanes,16
dba_top_metal,bench_layer_cycles,9238
dba_top_metal,bench_workload_end_ns,42243
dba_top_metal,bench_workload_start_ns,657
dba_top_metal,cell_area_um2,4211.48
dba_top_metal,core_area_um2,63419
dba_top_metal,die_area_um2,65645.4
dba_top_metal,excepted_endpoints,92
dba_top_metal,exceptions,12
dba_top_metal,hold_slack_ns,0.012422
dba_top_metal,layer_cycles_at_16_lanes,9238
dba_top_metal,max_delays_ns,4.889
dba_top_metal,period_ns,0.889
dba_top_metal,power_mw,144.582
dba_top_metal,setup_slack_ns,0.026486
dba_top_metal,synth_cells,14777
dba_top_metal,timed_endpoints,30014
dba_top_metal,wire_length_um,400841
dba_top_recovered,bench_cycles,46779
dba_top_recovered,bench_lanes,16
dba_top_recovered,bench_layer_cycles,9238
dba_top_recovered,bench_workload_end_ns,42243
dba_top_recovered,bench_workload_start_ns,657
dba_top_recovered,cell_area_um2,4211.48
dba_top_recovered,core_area_um2,63419
dba_top_recovered,die_area_um2,65645.4
dba_top_recovered,excepted_endpoints,92
dba_top_recovered,exceptions,12
dba_top_recovered,hold_slack_ns,0.012422
dba_top_recovered,layer_cycles_at_16_lanes,9238
dba_top_recovered,max_delays_ns,4.889
dba_top_recovered,period_ns,0.889
dba_top_recovered,power_mw,144.58
dba_top_recovered,setup_slack_ns,0.024831
dba_top_recovered,synth_cells,14760
dba_top_recovered,timed_endpoints,30014
dba_top_recovered,wire_length_um,399507
