name,figure,value
nowra_ime,bench_block_cycles,1360
nowra_ime,bench_power_from_ns,2692
nowra_ime,bench_power_to_ns,30907
nowra_ime,cell_area_um2,6991.37
nowra_ime,core_area_um2,65847.9
nowra_ime,die_area_um2,66984
nowra_ime,excepted_endpoints,940
nowra_ime,exceptions,10
nowra_ime,hold_slack_ns,0.008415
nowra_ime,max_delays_ns,37.829
nowra_ime,period_ns,0.943
nowra_ime,power_mw,101.25
nowra_ime,setup_slack_ns,0.043516
nowra_ime,synth_cells,36064
nowra_ime,timed_endpoints,38506
nowra_ime,wire_length_um,826525
nowra_ime-bias,bench_block_cycles,1360
nowra_ime-bias,bench_power_from_ns,2692
nowra_ime-bias,bench_power_to_ns,30907
nowra_ime-bias,cell_area_um2,7017.62
nowra_ime-bias,core_area_um2,65847.9
nowra_ime-bias,die_area_um2,66984
nowra_ime-bias,eco_cell_changes,340
nowra_ime-bias,excepted_endpoints,996
nowra_ime-bias,exceptions,10
nowra_ime-bias,hold_slack_ns,0.008314
nowra_ime-bias,max_delays_ns,37.829
nowra_ime-bias,period_ns,0.943
nowra_ime-bias,power_mw,101.327
nowra_ime-bias,setup_slack_ns,0.042101
nowra_ime-bias,synth_cells,36193
nowra_ime-bias,timed_endpoints,38646
nowra_ime-bias,wire_length_um,832972
nowra_ime-compact,bench_block_cycles,1360
nowra_ime-compact,bench_power_from_ns,2705
nowra_ime-compact,bench_power_to_ns,30920
nowra_ime-compact,cell_area_um2,7349.05
nowra_ime-compact,core_area_um2,57165.7
nowra_ime-compact,die_area_um2,58224.5
nowra_ime-compact,excepted_endpoints,1004
nowra_ime-compact,exceptions,10
nowra_ime-compact,hold_slack_ns,0.008417
nowra_ime-compact,max_delays_ns,37.829
nowra_ime-compact,period_ns,0.943
nowra_ime-compact,power_mw,101.327
nowra_ime-compact,setup_slack_ns,0.069715
nowra_ime-compact,synth_cells,36313
nowra_ime-compact,timed_endpoints,38654
nowra_ime-compact,wire_length_um,838305
nowra_ime-fast,bench_block_cycles,1360
nowra_ime-fast,bench_power_from_ns,2402
nowra_ime-fast,bench_power_to_ns,27326
nowra_ime-fast,cell_area_um2,6786.7
nowra_ime-fast,core_area_um2,65847.9
nowra_ime-fast,die_area_um2,66984
nowra_ime-fast,excepted_endpoints,1004
nowra_ime-fast,exceptions,10
nowra_ime-fast,hold_slack_ns,0.01199
nowra_ime-fast,max_delays_ns,37.499
nowra_ime-fast,period_ns,0.833
nowra_ime-fast,power_mw,112.62
nowra_ime-fast,setup_slack_ns,0.03082
nowra_ime-fast,synth_cells,33569
nowra_ime-fast,timed_endpoints,39326
nowra_ime-fast,wire_length_um,827360
nowra_ime-metal,bench_block_cycles,1360
nowra_ime-metal,bench_power_from_ns,2705
nowra_ime-metal,bench_power_to_ns,30920
nowra_ime-metal,cell_area_um2,7106.32
nowra_ime-metal,core_area_um2,65847.9
nowra_ime-metal,die_area_um2,66984
nowra_ime-metal,excepted_endpoints,996
nowra_ime-metal,exceptions,10
nowra_ime-metal,hold_slack_ns,0.008227
nowra_ime-metal,max_delays_ns,37.829
nowra_ime-metal,period_ns,0.943
nowra_ime-metal,power_mw,101.333
nowra_ime-metal,setup_slack_ns,0.042102
nowra_ime-metal,synth_cells,36155
nowra_ime-metal,timed_endpoints,38646
nowra_ime-metal,wire_length_um,833528
nowra_ime-spares,bench_block_cycles,1360
nowra_ime-spares,bench_power_from_ns,2692
nowra_ime-spares,bench_power_to_ns,30907
nowra_ime-spares,cell_area_um2,7106.32
nowra_ime-spares,core_area_um2,65847.9
nowra_ime-spares,die_area_um2,66984
nowra_ime-spares,excepted_endpoints,996
nowra_ime-spares,exceptions,10
nowra_ime-spares,functional_cell_changes,114
nowra_ime-spares,hold_slack_ns,0.008227
nowra_ime-spares,max_delays_ns,37.829
nowra_ime-spares,period_ns,0.943
nowra_ime-spares,power_mw,101.331
nowra_ime-spares,setup_slack_ns,0.042102
nowra_ime-spares,synth_cells,36495
nowra_ime-spares,timed_endpoints,38646
nowra_ime-spares,wire_length_um,833473
nowra_ime-status,bench_block_cycles,1360
nowra_ime-status,bench_power_from_ns,2705
nowra_ime-status,bench_power_to_ns,30920
nowra_ime-status,cell_area_um2,7107.92
nowra_ime-status,core_area_um2,65847.9
nowra_ime-status,die_area_um2,66984
nowra_ime-status,excepted_endpoints,1004
nowra_ime-status,exceptions,10
nowra_ime-status,hold_slack_ns,0.001452
nowra_ime-status,max_delays_ns,37.829
nowra_ime-status,period_ns,0.943
nowra_ime-status,power_mw,101.019
nowra_ime-status,setup_slack_ns,0.062518
nowra_ime-status,synth_cells,36313
nowra_ime-status,timed_endpoints,38654
nowra_ime-status,wire_length_um,823592
