name,figure,value
dte,bench_adjacent_beats,2660
dte,bench_adjacent_cycles,3000
dte,bench_cycles,39707
dte,bench_head_latency_cycles,8
dte,bench_jobs16_beats,2662
dte,bench_jobs16_cycles,3000
dte,bench_small_blocks,2232
dte,bench_small_cycles,2000
dte,bench_stream_beats,31999
dte,bench_stream_cycles,36000
dte,bench_window_end_ns,33655
dte,bench_window_start_ns,1687
dte,cell_area_um2,19156.5
dte,core_area_um2,72836.4
dte,die_area_um2,74023.5
dte,excepted_endpoints,708
dte,exceptions,14
dte,hold_slack_ns,-0.008692
dte,max_delays_ns,7.8888
dte,period_ns,0.8888
dte,power_mw,148.531
dte,setup_slack_ns,-0.011845
dte,stream_rate,0.888861
dte,synth_cells,100277
dte,timed_endpoints,106444
dte,wire_length_um,1.23317e+06
