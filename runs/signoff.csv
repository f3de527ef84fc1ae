name,figure,value
windermere,bench_idle_end_ns,13927.9
windermere,bench_idle_start_ns,11827.9
windermere,bench_keystone_chirp_cycles,256
windermere,bench_keystone_latency_cycles,8
windermere,bench_load_end_ns,10640.7
windermere,bench_load_start_ns,5204.8
windermere,bench_spectral_chirp_cycles,256
windermere,bench_spectral_latency_cycles,6
windermere,cell_area_um2,12208.5
windermere,core_area_um2,38569.6
windermere,die_area_um2,40320.2
windermere,excepted_endpoints,1608
windermere,exceptions,20
windermere,hold_slack_ns,0.009711
windermere,max_delays_ns,2.668
windermere,period_ns,0.709
windermere,power_mw,148.273
windermere,setup_slack_ns,0.01779
windermere,synth_cells,69440
windermere,timed_endpoints,57004
windermere,wire_length_um,652639
windermere-eco,bench_idle_end_ns,13927.9
windermere-eco,bench_idle_start_ns,11827.9
windermere-eco,bench_keystone_chirp_cycles,256
windermere-eco,bench_keystone_latency_cycles,8
windermere-eco,bench_load_end_ns,10640.7
windermere-eco,bench_load_start_ns,5204.8
windermere-eco,bench_spectral_chirp_cycles,256
windermere-eco,bench_spectral_latency_cycles,6
windermere-eco,cell_area_um2,12253.9
windermere-eco,core_area_um2,38569.6
windermere-eco,die_area_um2,40320.2
windermere-eco,excepted_endpoints,1624
windermere-eco,exceptions,20
windermere-eco,hold_slack_ns,0.009009
windermere-eco,max_delays_ns,2.668
windermere-eco,period_ns,0.709
windermere-eco,power_mw,148.453
windermere-eco,setup_slack_ns,0.016364
windermere-eco,synth_cells,70020
windermere-eco,timed_endpoints,57160
windermere-eco,wire_length_um,656452
windermere-two-lane,bench_idle_end_ns,13927.9
windermere-two-lane,bench_idle_start_ns,11827.9
windermere-two-lane,bench_keystone_chirp_cycles,256
windermere-two-lane,bench_keystone_latency_cycles,8
windermere-two-lane,bench_load_end_ns,10640.7
windermere-two-lane,bench_load_start_ns,5204.8
windermere-two-lane,bench_spectral_chirp_cycles,256
windermere-two-lane,bench_spectral_latency_cycles,6
windermere-two-lane,cell_area_um2,12229.4
windermere-two-lane,core_area_um2,38569.6
windermere-two-lane,die_area_um2,40320.2
windermere-two-lane,excepted_endpoints,1642
windermere-two-lane,exceptions,20
windermere-two-lane,hold_slack_ns,0.010107
windermere-two-lane,max_delays_ns,2.668
windermere-two-lane,period_ns,0.709
windermere-two-lane,power_mw,148.715
windermere-two-lane,setup_slack_ns,0.014582
windermere-two-lane,synth_cells,70381
windermere-two-lane,timed_endpoints,57169
windermere-two-lane,wire_length_um,660973
windermere_1600,bench_idle_end_ns,13010.9
windermere_1600,bench_idle_start_ns,10910.9
windermere_1600,bench_keystone_chirp_cycles,256
windermere_1600,bench_keystone_latency_cycles,9
windermere_1600,bench_load_end_ns,9859.4
windermere_1600,bench_load_start_ns,5067.5
windermere_1600,bench_spectral_chirp_cycles,256
windermere_1600,bench_spectral_latency_cycles,6
windermere_1600,cell_area_um2,12463.5
windermere_1600,core_area_um2,38569.6
windermere_1600,die_area_um2,40320.2
windermere_1600,excepted_endpoints,1642
windermere_1600,exceptions,20
windermere_1600,hold_slack_ns,0.007347
windermere_1600,max_delays_ns,2.5
windermere_1600,period_ns,0.625
windermere_1600,power_mw,166.431
windermere_1600,setup_slack_ns,0.012626
windermere_1600,synth_cells,70399
windermere_1600,timed_endpoints,57721
windermere_1600,wire_length_um,658689
windermere_one_lane,bench_idle_end_ns,21550.4
windermere_one_lane,bench_idle_start_ns,19450.4
windermere_one_lane,bench_keystone_chirp_cycles,512
windermere_one_lane,bench_keystone_latency_cycles,9
windermere_one_lane,bench_load_end_ns,17174.1
windermere_one_lane,bench_load_start_ns,6293.1
windermere_one_lane,bench_spectral_chirp_cycles,512
windermere_one_lane,bench_spectral_latency_cycles,7
windermere_one_lane,cell_area_um2,8808.57
windermere_one_lane,core_area_um2,32436
windermere_one_lane,die_area_um2,34042.8
windermere_one_lane,excepted_endpoints,1642
windermere_one_lane,exceptions,20
windermere_one_lane,hold_slack_ns,0.007308
windermere_one_lane,max_delays_ns,2.668
windermere_one_lane,period_ns,0.709
windermere_one_lane,power_mw,115.963
windermere_one_lane,setup_slack_ns,0.007918
windermere_one_lane,synth_cells,50007
windermere_one_lane,timed_endpoints,46293
windermere_one_lane,wire_length_um,408886
