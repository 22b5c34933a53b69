name,figure,value
dte,bench_adjacent_beats,2677
dte,bench_adjacent_cycles,3000
dte,bench_cycles,39707
dte,bench_full_rate_j16_s1_a0_first_beats,32000
dte,bench_full_rate_j16_s1_a0_first_cycles,36000
dte,bench_full_rate_j16_s1_a0_last_beats,32000
dte,bench_full_rate_j16_s1_a0_last_cycles,36000
dte,bench_full_rate_j16_s2_a0_first_beats,32000
dte,bench_full_rate_j16_s2_a0_first_cycles,36000
dte,bench_full_rate_j44000_s1_a0_first_beats,32000
dte,bench_full_rate_j44000_s1_a0_first_cycles,36000
dte,bench_full_rate_j44000_s1_a0_first_l1_h252_beats,32000
dte,bench_full_rate_j44000_s1_a0_first_l1_h252_cycles,36000
dte,bench_full_rate_j44000_s1_a0_first_l1_h253_beats,32000
dte,bench_full_rate_j44000_s1_a0_first_l1_h253_cycles,36000
dte,bench_full_rate_j44000_s1_a0_last_beats,32000
dte,bench_full_rate_j44000_s1_a0_last_cycles,36000
dte,bench_full_rate_j44000_s1_a1_first_beats,32000
dte,bench_full_rate_j44000_s1_a1_first_cycles,36000
dte,bench_full_rate_j44000_s1_a1_last_beats,32000
dte,bench_full_rate_j44000_s1_a1_last_cycles,36000
dte,bench_full_rate_j44000_s1_a1_last_l2_h253_beats,32000
dte,bench_full_rate_j44000_s1_a1_last_l2_h253_cycles,36000
dte,bench_full_rate_j44000_s1_a2_first_beats,32000
dte,bench_full_rate_j44000_s1_a2_first_cycles,36000
dte,bench_full_rate_j44000_s1_a2_first_l3_h252_beats,32000
dte,bench_full_rate_j44000_s1_a2_first_l3_h252_cycles,36000
dte,bench_full_rate_j44000_s1_a2_last_beats,32000
dte,bench_full_rate_j44000_s1_a2_last_cycles,36000
dte,bench_full_rate_j44000_s1_a3_first_beats,32000
dte,bench_full_rate_j44000_s1_a3_first_cycles,36000
dte,bench_full_rate_j44000_s1_a3_last_beats,32000
dte,bench_full_rate_j44000_s1_a3_last_cycles,36000
dte,bench_head_latency_cycles,8
dte,bench_jobs16_beats,2662
dte,bench_jobs16_cycles,3000
dte,bench_small_blocks,2232
dte,bench_small_cycles,2000
dte,bench_stream_beats,31999
dte,bench_stream_cycles,36000
dte,bench_window_end_ns,33655
dte,bench_window_start_ns,1687
dte,cell_area_um2,19976.2
dte,core_area_um2,72836.4
dte,die_area_um2,74023.5
dte,excepted_endpoints,51392
dte,exceptions,13
dte,hold_slack_ns,0.002648
dte,max_delays_ns,7.8888
dte,period_ns,0.8888
dte,power_mw,148.339
dte,setup_slack_ns,0.002371
dte,stream_rate,0.888861
dte,synth_cells,100389
dte,timed_endpoints,131802
dte,wire_length_um,1.22095e+06
dte_shrink,bench_adjacent_beats,2677
dte_shrink,bench_adjacent_cycles,3000
dte_shrink,bench_cycles,39707
dte_shrink,bench_full_rate_j16_s1_a0_first_beats,32000
dte_shrink,bench_full_rate_j16_s1_a0_first_cycles,36000
dte_shrink,bench_full_rate_j16_s1_a0_last_beats,32000
dte_shrink,bench_full_rate_j16_s1_a0_last_cycles,36000
dte_shrink,bench_full_rate_j16_s2_a0_first_beats,32000
dte_shrink,bench_full_rate_j16_s2_a0_first_cycles,36000
dte_shrink,bench_full_rate_j44000_s1_a0_first_beats,32000
dte_shrink,bench_full_rate_j44000_s1_a0_first_cycles,36000
dte_shrink,bench_full_rate_j44000_s1_a0_first_l1_h252_beats,32000
dte_shrink,bench_full_rate_j44000_s1_a0_first_l1_h252_cycles,36000
dte_shrink,bench_full_rate_j44000_s1_a0_first_l1_h253_beats,32000
dte_shrink,bench_full_rate_j44000_s1_a0_first_l1_h253_cycles,36000
dte_shrink,bench_full_rate_j44000_s1_a0_last_beats,32000
dte_shrink,bench_full_rate_j44000_s1_a0_last_cycles,36000
dte_shrink,bench_full_rate_j44000_s1_a1_first_beats,32000
dte_shrink,bench_full_rate_j44000_s1_a1_first_cycles,36000
dte_shrink,bench_full_rate_j44000_s1_a1_last_beats,32000
dte_shrink,bench_full_rate_j44000_s1_a1_last_cycles,36000
dte_shrink,bench_full_rate_j44000_s1_a1_last_l2_h253_beats,32000
dte_shrink,bench_full_rate_j44000_s1_a1_last_l2_h253_cycles,36000
dte_shrink,bench_full_rate_j44000_s1_a2_first_beats,32000
dte_shrink,bench_full_rate_j44000_s1_a2_first_cycles,36000
dte_shrink,bench_full_rate_j44000_s1_a2_first_l3_h252_beats,32000
dte_shrink,bench_full_rate_j44000_s1_a2_first_l3_h252_cycles,36000
dte_shrink,bench_full_rate_j44000_s1_a2_last_beats,32000
dte_shrink,bench_full_rate_j44000_s1_a2_last_cycles,36000
dte_shrink,bench_full_rate_j44000_s1_a3_first_beats,32000
dte_shrink,bench_full_rate_j44000_s1_a3_first_cycles,36000
dte_shrink,bench_full_rate_j44000_s1_a3_last_beats,32000
dte_shrink,bench_full_rate_j44000_s1_a3_last_cycles,36000
dte_shrink,bench_head_latency_cycles,8
dte_shrink,bench_jobs16_beats,2662
dte_shrink,bench_jobs16_cycles,3000
dte_shrink,bench_small_blocks,2232
dte_shrink,bench_small_cycles,2000
dte_shrink,bench_stream_beats,31999
dte_shrink,bench_stream_cycles,36000
dte_shrink,bench_window_end_ns,33655
dte_shrink,bench_window_start_ns,1687
dte_shrink,cell_area_um2,19952.2
dte_shrink,core_area_um2,66630.3
dte_shrink,die_area_um2,67775.3
dte_shrink,excepted_endpoints,51386
dte_shrink,exceptions,13
dte_shrink,hold_slack_ns,0.003881
dte_shrink,max_delays_ns,7.8888
dte_shrink,period_ns,0.8888
dte_shrink,power_mw,148.771
dte_shrink,setup_slack_ns,-0.027156
dte_shrink,stream_rate,0.888861
dte_shrink,synth_cells,100389
dte_shrink,timed_endpoints,131793
dte_shrink,wire_length_um,1.28253e+06
