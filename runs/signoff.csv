name,figure,value
nashik_gnn,bench_dense_cycles,14392
nashik_gnn,bench_event_cycles,13460
nashik_gnn,cell_area_um2,15440.7
nashik_gnn,core_area_um2,35688.6
nashik_gnn,die_area_um2,37438.2
nashik_gnn,excepted_endpoints,1240
nashik_gnn,exceptions,13
nashik_gnn,hold_slack_ns,0.007909
nashik_gnn,max_delays_ns,0.8888
nashik_gnn,period_ns,0.8888
nashik_gnn,power_mw,187.712
nashik_gnn,setup_slack_ns,0.047193
nashik_gnn,synth_cells,69333
nashik_gnn,timed_endpoints,117208
nashik_gnn,wire_length_um,699024
nashik_gnn_1250,bench_dense_cycles,14392
nashik_gnn_1250,bench_event_cycles,13460
nashik_gnn_1250,cell_area_um2,14519
nashik_gnn_1250,core_area_um2,35688.6
nashik_gnn_1250,die_area_um2,37438.2
nashik_gnn_1250,excepted_endpoints,1240
nashik_gnn_1250,exceptions,13
nashik_gnn_1250,hold_slack_ns,0.007656
nashik_gnn_1250,max_delays_ns,0.8
nashik_gnn_1250,period_ns,0.8
nashik_gnn_1250,power_mw,204.984
nashik_gnn_1250,setup_slack_ns,0.040415
nashik_gnn_1250,synth_cells,69487
nashik_gnn_1250,timed_endpoints,117208
nashik_gnn_1250,wire_length_um,696034
nashik_gnn_4bank,bench_dense_cycles,14454
nashik_gnn_4bank,bench_event_cycles,13740
nashik_gnn_4bank,bench_three_bin_cycles,14780
nashik_gnn_4bank,cell_area_um2,11903.7
nashik_gnn_4bank,core_area_um2,27684.2
nashik_gnn_4bank,die_area_um2,29227.4
nashik_gnn_4bank,excepted_endpoints,1240
nashik_gnn_4bank,exceptions,13
nashik_gnn_4bank,hold_slack_ns,0.007278
nashik_gnn_4bank,max_delays_ns,0.8888
nashik_gnn_4bank,period_ns,0.8888
nashik_gnn_4bank,power_mw,130.403
nashik_gnn_4bank,setup_slack_ns,0.02768
nashik_gnn_4bank,synth_cells,55800
nashik_gnn_4bank,timed_endpoints,84875
nashik_gnn_4bank,wire_length_um,513920
nashik_gnn_eco1,bench_dense_cycles,14392
nashik_gnn_eco1,bench_event_cycles,13460
nashik_gnn_eco1,cell_area_um2,15440.7
nashik_gnn_eco1,core_area_um2,35688.6
nashik_gnn_eco1,die_area_um2,37438.2
nashik_gnn_eco1,excepted_endpoints,1240
nashik_gnn_eco1,exceptions,13
nashik_gnn_eco1,hold_slack_ns,0.007909
nashik_gnn_eco1,max_delays_ns,0.8888
nashik_gnn_eco1,period_ns,0.8888
nashik_gnn_eco1,power_mw,187.713
nashik_gnn_eco1,setup_slack_ns,0.047192
nashik_gnn_eco1,synth_cells,69320
nashik_gnn_eco1,timed_endpoints,117208
nashik_gnn_eco1,wire_length_um,699362
nashik_gnn_lp,bench_dense_cycles,14392
nashik_gnn_lp,bench_event_cycles,13460
nashik_gnn_lp,cell_area_um2,15667.5
nashik_gnn_lp,core_area_um2,35688.6
nashik_gnn_lp,die_area_um2,37438.2
nashik_gnn_lp,excepted_endpoints,1240
nashik_gnn_lp,exceptions,13
nashik_gnn_lp,hold_slack_ns,0.007721
nashik_gnn_lp,max_delays_ns,0.8888
nashik_gnn_lp,period_ns,0.8888
nashik_gnn_lp,power_mw,78.8845
nashik_gnn_lp,setup_slack_ns,0.038731
nashik_gnn_lp,synth_cells,70674
nashik_gnn_lp,timed_endpoints,117602
nashik_gnn_lp,wire_length_um,709838
