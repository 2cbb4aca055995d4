name,figure,value
idg_part,bench_measure_end_ns,33669
idg_part,bench_measure_start_ns,10617
idg_part,bench_subgrid_cycles,8192
idg_part,cell_area_um2,4255.16
idg_part,core_area_um2,14008
idg_part,die_area_um2,14072.8
idg_part,excepted_endpoints,0
idg_part,exceptions,4
idg_part,hold_slack_ns,0.00983
idg_part,period_ns,0.937
idg_part,power_mw,43.5727
idg_part,setup_slack_ns,0.014134
idg_part,synth_cells,21124
idg_part,timed_endpoints,25740
idg_part,wire_length_um,152912
idg_top,bench_subgrid_interval,2048
idg_top,bench_subgrid_interval_max,2048
idg_top,bench_subgrid_interval_stream_max,8192
idg_top,bench_subgrid_interval_unaligned,2048
idg_top,bench_subgrid_interval_unaligned_stream_max,8192
idg_top,bench_tout_words_per_cycle,0.843
idg_top,cell_area_um2,15703.2
idg_top,core_area_um2,176895
idg_top,die_area_um2,180648
idg_top,excepted_endpoints,13104
idg_top,exceptions,18
idg_top,hold_slack_ns,0.008895
idg_top,max_delays_ns,4.9
idg_top,period_ns,0.937
idg_top,power_mw,361.927
idg_top,setup_slack_ns,0.01624
idg_top,synth_cells,42557
idg_top,timed_endpoints,74106
idg_top,wire_length_um,2.13921e+06
