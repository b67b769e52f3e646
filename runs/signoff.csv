name,figure,value
swb_slice,bench_column_hold_gather_latency_max,12
swb_slice,bench_command_busy_ns,15.554
swb_slice,bench_contiguous4_lines_per_cycle,1
swb_slice,bench_contiguous4_offset32_lines_per_cycle,1
swb_slice,bench_contiguous4_offset4_lines_per_cycle,1
swb_slice,bench_contiguous8_lines_per_cycle,1
swb_slice,bench_contiguous8_offset56_lines_per_cycle,1
swb_slice,bench_contiguous8_offset8_lines_per_cycle,1
swb_slice,bench_cycles,2110
swb_slice,bench_element_writes_per_cycle,16
swb_slice,bench_gather_hit_latency_max,10
swb_slice,bench_gather_miss_latency_max,6
swb_slice,bench_gather_related_latency_max,26
swb_slice,bench_idle_miss_latency_max,6
swb_slice,bench_line_to_channel_cycles,29
swb_slice,bench_lines_per_cycle,0.25
swb_slice,bench_lone_gather_latency_max,6
swb_slice,bench_lone_groups_element_writes_per_cycle,16
swb_slice,bench_lone_line_under_gathers_cycles,30
swb_slice,bench_queued_lines_gather_latency_max,6
swb_slice,bench_slice_hit_latency_max,10
swb_slice,bench_stale_case_gather_after_line_cycles,1
swb_slice,bench_stalled_lines_accepted,83
swb_slice,bench_window_end_ns,1196.95
swb_slice,bench_window_start_ns,308.95
swb_slice,cell_area_um2,7219.14
swb_slice,core_area_um2,14990.6
swb_slice,die_area_um2,15538.3
swb_slice,excepted_endpoints,1
swb_slice,exceptions,5
swb_slice,hold_slack_ns,0.008655
swb_slice,max_delays_ns,1.4814
swb_slice,period_ns,0.7407
swb_slice,power_mw,65.2265
swb_slice,setup_slack_ns,0.010873
swb_slice,synth_cells,37444
swb_slice,timed_endpoints,39974
swb_slice,wire_length_um,388864
swb_top,bench_column_hold_gather_latency_max,12
swb_top,bench_command_busy_ns,15.554
swb_top,bench_contiguous4_lines_per_cycle,1
swb_top,bench_contiguous4_offset32_lines_per_cycle,1
swb_top,bench_contiguous4_offset4_lines_per_cycle,1
swb_top,bench_contiguous8_lines_per_cycle,1
swb_top,bench_contiguous8_offset56_lines_per_cycle,1
swb_top,bench_contiguous8_offset8_lines_per_cycle,1
swb_top,bench_cycles,2110
swb_top,bench_element_writes_per_cycle,16
swb_top,bench_gather_hit_latency_max,10
swb_top,bench_gather_miss_latency_max,6
swb_top,bench_gather_related_latency_max,26
swb_top,bench_idle_miss_latency_max,6
swb_top,bench_line_to_channel_cycles,29
swb_top,bench_lines_per_cycle,0.25
swb_top,bench_lone_gather_latency_max,6
swb_top,bench_lone_groups_element_writes_per_cycle,16
swb_top,bench_lone_line_under_gathers_cycles,30
swb_top,bench_queued_lines_gather_latency_max,6
swb_top,bench_slice_hit_latency_max,10
swb_top,bench_stale_case_gather_after_line_cycles,1
swb_top,bench_stalled_lines_accepted,83
swb_top,bench_window_end_ns,1196.95
swb_top,bench_window_start_ns,308.95
swb_top,cell_area_um2,22451.9
swb_top,core_area_um2,134565
swb_top,die_area_um2,136430
swb_top,excepted_endpoints,1205
swb_top,exceptions,21
swb_top,hold_slack_ns,0.001604
swb_top,max_delays_ns,24.5665
swb_top,period_ns,0.7407
swb_top,power_mw,405.247
swb_top,setup_slack_ns,-0.095998
swb_top,synth_cells,79257
swb_top,timed_endpoints,137700
swb_top,wire_length_um,1.58988e+06
