name,figure,value
dec_tile,bench_cycles,444
dec_tile,bench_evex15_end_ns,439
dec_tile,bench_evex15_records_per_cycle,4.266
dec_tile,bench_evex15_start_ns,31
dec_tile,bench_idle_end_ns,1398
dec_tile,bench_idle_start_ns,65
dec_tile,bench_records_per_cycle,8
dec_tile,bench_virus_end_ns,882
dec_tile,bench_virus_start_ns,31
dec_tile,cell_area_um2,694.445
dec_tile,core_area_um2,1317.38
dec_tile,die_area_um2,1495.6
dec_tile,excepted_endpoints,0
dec_tile,exceptions,1
dec_tile,hold_slack_ns,0.001353
dec_tile,period_ns,1.111
dec_tile,power_mw,2.84369
dec_tile,setup_slack_ns,0.016152
dec_tile,synth_cells,4008
dec_tile,timed_endpoints,3333
dec_tile,wire_length_um,41719.9
dec_tile-decode_rules,bench_cycles,444
dec_tile-decode_rules,bench_evex15_end_ns,439
dec_tile-decode_rules,bench_evex15_records_per_cycle,4.266
dec_tile-decode_rules,bench_evex15_start_ns,31
dec_tile-decode_rules,bench_idle_end_ns,1398
dec_tile-decode_rules,bench_idle_start_ns,65
dec_tile-decode_rules,bench_records_per_cycle,8
dec_tile-decode_rules,bench_virus_end_ns,882
dec_tile-decode_rules,bench_virus_start_ns,31
dec_tile-decode_rules,cell_area_um2,702.071
dec_tile-decode_rules,core_area_um2,1317.38
dec_tile-decode_rules,die_area_um2,1495.6
dec_tile-decode_rules,excepted_endpoints,0
dec_tile-decode_rules,exceptions,1
dec_tile-decode_rules,hold_slack_ns,0.003006
dec_tile-decode_rules,period_ns,1.111
dec_tile-decode_rules,power_mw,2.83242
dec_tile-decode_rules,setup_slack_ns,0.010482
dec_tile-decode_rules,synth_cells,4030
dec_tile-decode_rules,timed_endpoints,3333
dec_tile-decode_rules,wire_length_um,41997.6
dec_tile_1ghz,bench_cycles,444
dec_tile_1ghz,bench_evex15_end_ns,395
dec_tile_1ghz,bench_evex15_records_per_cycle,4.266
dec_tile_1ghz,bench_evex15_start_ns,28
dec_tile_1ghz,bench_idle_end_ns,1258
dec_tile_1ghz,bench_idle_start_ns,59
dec_tile_1ghz,bench_records_per_cycle,8
dec_tile_1ghz,bench_virus_end_ns,794
dec_tile_1ghz,bench_virus_start_ns,28
dec_tile_1ghz,cell_area_um2,694.212
dec_tile_1ghz,core_area_um2,1317.38
dec_tile_1ghz,die_area_um2,1495.6
dec_tile_1ghz,excepted_endpoints,0
dec_tile_1ghz,exceptions,1
dec_tile_1ghz,hold_slack_ns,0.000891
dec_tile_1ghz,period_ns,1
dec_tile_1ghz,power_mw,3.13607
dec_tile_1ghz,setup_slack_ns,0.004892
dec_tile_1ghz,synth_cells,4011
dec_tile_1ghz,timed_endpoints,3333
dec_tile_1ghz,wire_length_um,40115.2
dec_tile_1ghz-decode_rules,bench_cycles,444
dec_tile_1ghz-decode_rules,bench_evex15_end_ns,395
dec_tile_1ghz-decode_rules,bench_evex15_records_per_cycle,4.266
dec_tile_1ghz-decode_rules,bench_evex15_start_ns,28
dec_tile_1ghz-decode_rules,bench_idle_end_ns,1258
dec_tile_1ghz-decode_rules,bench_idle_start_ns,59
dec_tile_1ghz-decode_rules,bench_records_per_cycle,8
dec_tile_1ghz-decode_rules,bench_virus_end_ns,794
dec_tile_1ghz-decode_rules,bench_virus_start_ns,28
dec_tile_1ghz-decode_rules,cell_area_um2,700.219
dec_tile_1ghz-decode_rules,core_area_um2,1317.38
dec_tile_1ghz-decode_rules,die_area_um2,1495.6
dec_tile_1ghz-decode_rules,excepted_endpoints,0
dec_tile_1ghz-decode_rules,exceptions,1
dec_tile_1ghz-decode_rules,hold_slack_ns,0.000277
dec_tile_1ghz-decode_rules,period_ns,1
dec_tile_1ghz-decode_rules,power_mw,3.24126
dec_tile_1ghz-decode_rules,setup_slack_ns,0.000926
dec_tile_1ghz-decode_rules,synth_cells,4001
dec_tile_1ghz-decode_rules,timed_endpoints,3333
dec_tile_1ghz-decode_rules,wire_length_um,42310.4
dec_top,bench_cycles,843
dec_top,bench_evex15_end_ns,439
dec_top,bench_evex15_records_per_cycle,4.266
dec_top,bench_evex15_start_ns,31
dec_top,bench_idle_end_ns,1398
dec_top,bench_idle_start_ns,65
dec_top,bench_records_per_cycle,8
dec_top,bench_virus_end_ns,882
dec_top,bench_virus_start_ns,31
dec_top,cell_area_um2,4059.86
dec_top,core_area_um2,26453.1
dec_top,die_area_um2,27257.7
dec_top,excepted_endpoints,0
dec_top,exceptions,1
dec_top,hold_slack_ns,0.005386
dec_top,period_ns,1.111
dec_top,power_mw,41.5178
dec_top,setup_slack_ns,0.043914
dec_top,synth_cells,18038
dec_top,timed_endpoints,33761
dec_top,wire_length_um,489269
dec_top-decode_rules,bench_cycles,844
dec_top-decode_rules,bench_evex15_end_ns,440
dec_top-decode_rules,bench_evex15_records_per_cycle,4.266
dec_top-decode_rules,bench_evex15_start_ns,32
dec_top-decode_rules,bench_idle_end_ns,1399
dec_top-decode_rules,bench_idle_start_ns,67
dec_top-decode_rules,bench_records_per_cycle,8
dec_top-decode_rules,bench_virus_end_ns,883
dec_top-decode_rules,bench_virus_start_ns,32
dec_top-decode_rules,cell_area_um2,4059.86
dec_top-decode_rules,core_area_um2,26453.1
dec_top-decode_rules,die_area_um2,27257.7
dec_top-decode_rules,excepted_endpoints,0
dec_top-decode_rules,exceptions,1
dec_top-decode_rules,hold_slack_ns,0.005753
dec_top-decode_rules,period_ns,1.111
dec_top-decode_rules,power_mw,41.4227
dec_top-decode_rules,setup_slack_ns,0.043912
dec_top-decode_rules,synth_cells,18029
dec_top-decode_rules,timed_endpoints,33761
dec_top-decode_rules,wire_length_um,489327
dec_top-lock_undefined,bench_cycles,843
dec_top-lock_undefined,bench_evex15_end_ns,439
dec_top-lock_undefined,bench_evex15_records_per_cycle,4.266
dec_top-lock_undefined,bench_evex15_start_ns,31
dec_top-lock_undefined,bench_idle_end_ns,1398
dec_top-lock_undefined,bench_idle_start_ns,65
dec_top-lock_undefined,bench_records_per_cycle,8
dec_top-lock_undefined,bench_virus_end_ns,882
dec_top-lock_undefined,bench_virus_start_ns,31
dec_top-lock_undefined,cell_area_um2,4059.86
dec_top-lock_undefined,core_area_um2,26453.1
dec_top-lock_undefined,die_area_um2,27257.7
dec_top-lock_undefined,excepted_endpoints,0
dec_top-lock_undefined,exceptions,1
dec_top-lock_undefined,hold_slack_ns,0.005386
dec_top-lock_undefined,period_ns,1.111
dec_top-lock_undefined,power_mw,41.5226
dec_top-lock_undefined,setup_slack_ns,0.043914
dec_top-lock_undefined,synth_cells,18038
dec_top-lock_undefined,timed_endpoints,33761
dec_top-lock_undefined,wire_length_um,489269
dec_top-reset_config,bench_cycles,844
dec_top-reset_config,bench_evex15_end_ns,440
dec_top-reset_config,bench_evex15_records_per_cycle,4.266
dec_top-reset_config,bench_evex15_start_ns,32
dec_top-reset_config,bench_idle_end_ns,1399
dec_top-reset_config,bench_idle_start_ns,67
dec_top-reset_config,bench_records_per_cycle,8
dec_top-reset_config,bench_virus_end_ns,883
dec_top-reset_config,bench_virus_start_ns,32
dec_top-reset_config,cell_area_um2,4059.86
dec_top-reset_config,core_area_um2,26453.1
dec_top-reset_config,die_area_um2,27257.7
dec_top-reset_config,excepted_endpoints,0
dec_top-reset_config,exceptions,1
dec_top-reset_config,hold_slack_ns,0.005753
dec_top-reset_config,period_ns,1.111
dec_top-reset_config,power_mw,41.523
dec_top-reset_config,setup_slack_ns,0.043912
dec_top-reset_config,synth_cells,18029
dec_top-reset_config,timed_endpoints,33761
dec_top-reset_config,wire_length_um,489327
dec_top_1ghz,bench_cycles,843
dec_top_1ghz,bench_evex15_end_ns,395
dec_top_1ghz,bench_evex15_records_per_cycle,4.266
dec_top_1ghz,bench_evex15_start_ns,28
dec_top_1ghz,bench_idle_end_ns,1258
dec_top_1ghz,bench_idle_start_ns,59
dec_top_1ghz,bench_records_per_cycle,8
dec_top_1ghz,bench_virus_end_ns,794
dec_top_1ghz,bench_virus_start_ns,28
dec_top_1ghz,cell_area_um2,4234.75
dec_top_1ghz,core_area_um2,26453.1
dec_top_1ghz,die_area_um2,27257.7
dec_top_1ghz,excepted_endpoints,0
dec_top_1ghz,exceptions,1
dec_top_1ghz,hold_slack_ns,0.010642
dec_top_1ghz,period_ns,1
dec_top_1ghz,power_mw,47.5634
dec_top_1ghz,setup_slack_ns,0.012529
dec_top_1ghz,synth_cells,18213
dec_top_1ghz,timed_endpoints,33761
dec_top_1ghz,wire_length_um,505161
dec_top_1ghz-decode_rules,bench_cycles,844
dec_top_1ghz-decode_rules,bench_evex15_end_ns,396
dec_top_1ghz-decode_rules,bench_evex15_records_per_cycle,4.266
dec_top_1ghz-decode_rules,bench_evex15_start_ns,29
dec_top_1ghz-decode_rules,bench_idle_end_ns,1259
dec_top_1ghz-decode_rules,bench_idle_start_ns,60
dec_top_1ghz-decode_rules,bench_records_per_cycle,8
dec_top_1ghz-decode_rules,bench_virus_end_ns,795
dec_top_1ghz-decode_rules,bench_virus_start_ns,29
dec_top_1ghz-decode_rules,cell_area_um2,4234.75
dec_top_1ghz-decode_rules,core_area_um2,26453.1
dec_top_1ghz-decode_rules,die_area_um2,27257.7
dec_top_1ghz-decode_rules,excepted_endpoints,0
dec_top_1ghz-decode_rules,exceptions,1
dec_top_1ghz-decode_rules,hold_slack_ns,0.010642
dec_top_1ghz-decode_rules,period_ns,1
dec_top_1ghz-decode_rules,power_mw,48.3602
dec_top_1ghz-decode_rules,setup_slack_ns,0.012873
dec_top_1ghz-decode_rules,synth_cells,18959
dec_top_1ghz-decode_rules,timed_endpoints,33761
dec_top_1ghz-decode_rules,wire_length_um,505213
dec_top_1ghz-reset_config,bench_cycles,844
dec_top_1ghz-reset_config,bench_evex15_end_ns,396
dec_top_1ghz-reset_config,bench_evex15_records_per_cycle,4.266
dec_top_1ghz-reset_config,bench_evex15_start_ns,29
dec_top_1ghz-reset_config,bench_idle_end_ns,1259
dec_top_1ghz-reset_config,bench_idle_start_ns,60
dec_top_1ghz-reset_config,bench_records_per_cycle,8
dec_top_1ghz-reset_config,bench_virus_end_ns,795
dec_top_1ghz-reset_config,bench_virus_start_ns,29
dec_top_1ghz-reset_config,cell_area_um2,4234.75
dec_top_1ghz-reset_config,core_area_um2,26453.1
dec_top_1ghz-reset_config,die_area_um2,27257.7
dec_top_1ghz-reset_config,excepted_endpoints,0
dec_top_1ghz-reset_config,exceptions,1
dec_top_1ghz-reset_config,hold_slack_ns,0.010642
dec_top_1ghz-reset_config,period_ns,1
dec_top_1ghz-reset_config,power_mw,47.5643
dec_top_1ghz-reset_config,setup_slack_ns,0.012873
dec_top_1ghz-reset_config,synth_cells,18959
dec_top_1ghz-reset_config,timed_endpoints,33761
dec_top_1ghz-reset_config,wire_length_um,505213
