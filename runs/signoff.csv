name,figure,value
srr_pipe,bench_bist_cycles,2568
srr_pipe,bench_cycles,3018
srr_pipe,bench_latency_max_cycles,12
srr_pipe,bench_latency_min_cycles,12
srr_pipe,bench_merge_first_toggle_rate,0.064
srr_pipe,bench_merge_shared_taps,14.67
srr_pipe,bench_merge_toggle_rate,0.254
srr_pipe,bench_quads_per_cycle,1
srr_pipe,bench_trilinear_cycles_per_quad,2
srr_pipe,bench_updates_per_cycle,0.5
srr_pipe,bench_virus_end_ns,5068.5
srr_pipe,bench_virus_start_ns,2068.5
srr_pipe,cell_area_um2,4572.3
srr_pipe,core_area_um2,10638
srr_pipe,die_area_um2,11100.6
srr_pipe,excepted_endpoints,0
srr_pipe,exceptions,9
srr_pipe,hold_slack_ns,0.010168
srr_pipe,period_ns,1
srr_pipe,power_mw,21.8909
srr_pipe,setup_slack_ns,0.059151
srr_pipe,synth_cells,24152
srr_pipe,timed_endpoints,42676
srr_pipe,wire_length_um,157093
srr_pipe_1g2,bench_bist_cycles,11528
srr_pipe_1g2,bench_cycles,3018
srr_pipe_1g2,bench_faults_escaped,0
srr_pipe_1g2,bench_latency_max_cycles,12
srr_pipe_1g2,bench_latency_min_cycles,12
srr_pipe_1g2,bench_merge_first_toggle_rate,0.064
srr_pipe_1g2,bench_merge_shared_taps,14.67
srr_pipe_1g2,bench_merge_toggle_rate,0.254
srr_pipe_1g2,bench_quads_per_cycle,1
srr_pipe_1g2,bench_trilinear_cycles_per_quad,2
srr_pipe_1g2,bench_updates_per_cycle,0.5
srr_pipe_1g2,bench_virus_end_ns,4282
srr_pipe_1g2,bench_virus_start_ns,1783
srr_pipe_1g2,cell_area_um2,4635.01
srr_pipe_1g2,core_area_um2,10638
srr_pipe_1g2,die_area_um2,11100.6
srr_pipe_1g2,excepted_endpoints,0
srr_pipe_1g2,exceptions,9
srr_pipe_1g2,hold_slack_ns,0.01165
srr_pipe_1g2,period_ns,0.833
srr_pipe_1g2,power_mw,26.9591
srr_pipe_1g2,setup_slack_ns,0.005382
srr_pipe_1g2,synth_cells,24500
srr_pipe_1g2,timed_endpoints,42636
srr_pipe_1g2,wire_length_um,192756
srr_pipe_mbist,bench_bist_cycles,11528
srr_pipe_mbist,bench_cycles,3018
srr_pipe_mbist,bench_faults_escaped,0
srr_pipe_mbist,bench_latency_max_cycles,12
srr_pipe_mbist,bench_latency_min_cycles,12
srr_pipe_mbist,bench_merge_first_toggle_rate,0.064
srr_pipe_mbist,bench_merge_shared_taps,14.67
srr_pipe_mbist,bench_merge_toggle_rate,0.254
srr_pipe_mbist,bench_quads_per_cycle,1
srr_pipe_mbist,bench_trilinear_cycles_per_quad,2
srr_pipe_mbist,bench_updates_per_cycle,0.5
srr_pipe_mbist,bench_virus_end_ns,5068.5
srr_pipe_mbist,bench_virus_start_ns,2068.5
srr_pipe_mbist,cell_area_um2,4651.38
srr_pipe_mbist,core_area_um2,10638
srr_pipe_mbist,die_area_um2,11100.6
srr_pipe_mbist,excepted_endpoints,0
srr_pipe_mbist,exceptions,9
srr_pipe_mbist,hold_slack_ns,0.009788
srr_pipe_mbist,period_ns,1
srr_pipe_mbist,power_mw,22.0044
srr_pipe_mbist,setup_slack_ns,0.039947
srr_pipe_mbist,synth_cells,24281
srr_pipe_mbist,timed_endpoints,42688
srr_pipe_mbist,wire_length_um,179764
srr_pipe_recover,bench_bist_cycles,11528
srr_pipe_recover,bench_cycles,3018
srr_pipe_recover,bench_faults_escaped,0
srr_pipe_recover,bench_latency_max_cycles,12
srr_pipe_recover,bench_latency_min_cycles,12
srr_pipe_recover,bench_merge_first_toggle_rate,0.064
srr_pipe_recover,bench_merge_shared_taps,14.67
srr_pipe_recover,bench_merge_toggle_rate,0.254
srr_pipe_recover,bench_quads_per_cycle,1
srr_pipe_recover,bench_trilinear_cycles_per_quad,2
srr_pipe_recover,bench_updates_per_cycle,0.5
srr_pipe_recover,bench_virus_end_ns,5068.5
srr_pipe_recover,bench_virus_start_ns,2068.5
srr_pipe_recover,cell_area_um2,4592.82
srr_pipe_recover,core_area_um2,10638
srr_pipe_recover,die_area_um2,11100.6
srr_pipe_recover,excepted_endpoints,0
srr_pipe_recover,exceptions,9
srr_pipe_recover,hold_slack_ns,0.00794
srr_pipe_recover,period_ns,1
srr_pipe_recover,power_mw,21.8899
srr_pipe_recover,setup_slack_ns,0.059967
srr_pipe_recover,synth_cells,24281
srr_pipe_recover,timed_endpoints,42688
srr_pipe_recover,wire_length_um,179009
umber_srr,bench_bist_cycles,2568
umber_srr,bench_cycles,3018
umber_srr,bench_latency_max_cycles,12
umber_srr,bench_latency_min_cycles,12
umber_srr,bench_merge_first_toggle_rate,0.064
umber_srr,bench_merge_shared_taps,14.67
umber_srr,bench_merge_toggle_rate,0.254
umber_srr,bench_quads_per_cycle,1
umber_srr,bench_trilinear_cycles_per_quad,2
umber_srr,bench_updates_per_cycle,0.5
umber_srr,bench_virus_end_ns,5068.5
umber_srr,bench_virus_start_ns,2068.5
umber_srr,cell_area_um2,2866.47
umber_srr,core_area_um2,82249.5
umber_srr,die_area_um2,84854.3
umber_srr,excepted_endpoints,922
umber_srr,exceptions,31
umber_srr,hold_slack_ns,0.012378
umber_srr,latency_spread_cycles,0
umber_srr,max_delays_ns,16
umber_srr,period_ns,1
umber_srr,power_mw,111.646
umber_srr,setup_slack_ns,0.063049
umber_srr,synth_cells,7360
umber_srr,timed_endpoints,28713
umber_srr,wire_length_um,366827
umber_srr_1g2,bench_bist_cycles,11528
umber_srr_1g2,bench_cycles,3018
umber_srr_1g2,bench_faults_escaped,0
umber_srr_1g2,bench_latency_max_cycles,12
umber_srr_1g2,bench_latency_min_cycles,12
umber_srr_1g2,bench_merge_first_toggle_rate,0.064
umber_srr_1g2,bench_merge_shared_taps,14.67
umber_srr_1g2,bench_merge_toggle_rate,0.254
umber_srr_1g2,bench_quads_per_cycle,1
umber_srr_1g2,bench_trilinear_cycles_per_quad,2
umber_srr_1g2,bench_updates_per_cycle,0.5
umber_srr_1g2,bench_virus_end_ns,4282
umber_srr_1g2,bench_virus_start_ns,1783
umber_srr_1g2,cell_area_um2,2937.39
umber_srr_1g2,core_area_um2,82249.5
umber_srr_1g2,die_area_um2,84854.3
umber_srr_1g2,excepted_endpoints,921
umber_srr_1g2,exceptions,31
umber_srr_1g2,hold_slack_ns,0.009726
umber_srr_1g2,latency_spread_cycles,0
umber_srr_1g2,max_delays_ns,15.666
umber_srr_1g2,period_ns,0.833
umber_srr_1g2,power_mw,136.191
umber_srr_1g2,setup_slack_ns,0.011032
umber_srr_1g2,synth_cells,7996
umber_srr_1g2,timed_endpoints,28784
umber_srr_1g2,wire_length_um,415188
umber_srr_mbist,bench_bist_cycles,11528
umber_srr_mbist,bench_cycles,3018
umber_srr_mbist,bench_faults_escaped,0
umber_srr_mbist,bench_latency_max_cycles,12
umber_srr_mbist,bench_latency_min_cycles,12
umber_srr_mbist,bench_merge_first_toggle_rate,0.064
umber_srr_mbist,bench_merge_shared_taps,14.67
umber_srr_mbist,bench_merge_toggle_rate,0.254
umber_srr_mbist,bench_quads_per_cycle,1
umber_srr_mbist,bench_trilinear_cycles_per_quad,2
umber_srr_mbist,bench_updates_per_cycle,0.5
umber_srr_mbist,bench_virus_end_ns,5068.5
umber_srr_mbist,bench_virus_start_ns,2068.5
umber_srr_mbist,cell_area_um2,3132.62
umber_srr_mbist,core_area_um2,82249.5
umber_srr_mbist,die_area_um2,84854.3
umber_srr_mbist,excepted_endpoints,922
umber_srr_mbist,exceptions,31
umber_srr_mbist,hold_slack_ns,0.012384
umber_srr_mbist,latency_spread_cycles,0
umber_srr_mbist,max_delays_ns,16
umber_srr_mbist,period_ns,1
umber_srr_mbist,power_mw,112.437
umber_srr_mbist,setup_slack_ns,0.07703
umber_srr_mbist,synth_cells,8002
umber_srr_mbist,timed_endpoints,28779
umber_srr_mbist,wire_length_um,410797
umber_srr_recover,bench_bist_cycles,11528
umber_srr_recover,bench_cycles,3018
umber_srr_recover,bench_faults_escaped,0
umber_srr_recover,bench_latency_max_cycles,12
umber_srr_recover,bench_latency_min_cycles,12
umber_srr_recover,bench_merge_first_toggle_rate,0.064
umber_srr_recover,bench_merge_shared_taps,14.67
umber_srr_recover,bench_merge_toggle_rate,0.254
umber_srr_recover,bench_quads_per_cycle,1
umber_srr_recover,bench_trilinear_cycles_per_quad,2
umber_srr_recover,bench_updates_per_cycle,0.5
umber_srr_recover,bench_virus_end_ns,5068.5
umber_srr_recover,bench_virus_start_ns,2068.5
umber_srr_recover,cell_area_um2,2890.83
umber_srr_recover,core_area_um2,82249.5
umber_srr_recover,die_area_um2,84854.3
umber_srr_recover,excepted_endpoints,922
umber_srr_recover,exceptions,31
umber_srr_recover,hold_slack_ns,0.007402
umber_srr_recover,latency_spread_cycles,0
umber_srr_recover,max_delays_ns,16
umber_srr_recover,period_ns,1
umber_srr_recover,power_mw,111.549
umber_srr_recover,setup_slack_ns,0.075167
umber_srr_recover,synth_cells,8002
umber_srr_recover,timed_endpoints,28779
umber_srr_recover,wire_length_um,409698
