name,figure,value
rxe_parser,bench_alarm_cycles,3
rxe_parser,bench_cache_hit_cycles_rx0,5
rxe_parser,bench_cache_hit_cycles_rx1,5
rxe_parser,bench_cache_miss_cycles_rx0,9
rxe_parser,bench_cache_miss_cycles_rx1,9
rxe_parser,bench_case_hop_gap1,9
rxe_parser,bench_case_hop_gap2,14
rxe_parser,bench_case_hop_gap3,11
rxe_parser,bench_case_hop_gap4,11
rxe_parser,bench_case_hop_gap5,8
rxe_parser,bench_case_hop_gap6,6
rxe_parser,bench_case_hop_gap7,163
rxe_parser,bench_case_s1_load_wait,2
rxe_parser,bench_cycles,2618
rxe_parser,bench_long_pdu_rx_bytes_per_cycle,128
rxe_parser,bench_long_pdu_write_bytes_per_cycle,128
rxe_parser,bench_long_pdu_write_ratio,1
rxe_parser,bench_rx_bytes_per_cycle,115.408
rxe_parser,bench_segment_rx_bytes_per_cycle,82.112
rxe_parser,bench_segment_write_bytes_per_cycle,90.658
rxe_parser,bench_segment_write_ratio,0.7083
rxe_parser,bench_slice_bytes,32
rxe_parser,bench_sweep_cycles,259
rxe_parser,bench_write_bytes_per_cycle,115.425
rxe_parser,bench_write_ratio,0.9018
rxe_parser,cell_area_um2,18684.7
rxe_parser,core_area_um2,31116.4
rxe_parser,die_area_um2,32309.6
rxe_parser,excepted_endpoints,0
rxe_parser,exceptions,2
rxe_parser,hold_slack_ns,0.00882
rxe_parser,period_ns,0.714
rxe_parser,power_mw,94.1103
rxe_parser,setup_slack_ns,0.026393
rxe_parser,synth_cells,90445
rxe_parser,timed_endpoints,84554
rxe_parser,wire_length_um,826594
rxe_slice,bench_alarm_cycles,3
rxe_slice,bench_cache_hit_cycles_rx0,5
rxe_slice,bench_cache_hit_cycles_rx1,5
rxe_slice,bench_cache_miss_cycles_rx0,9
rxe_slice,bench_cache_miss_cycles_rx1,9
rxe_slice,bench_case_hop_gap1,9
rxe_slice,bench_case_hop_gap2,14
rxe_slice,bench_case_hop_gap3,11
rxe_slice,bench_case_hop_gap4,11
rxe_slice,bench_case_hop_gap5,8
rxe_slice,bench_case_hop_gap6,6
rxe_slice,bench_case_hop_gap7,163
rxe_slice,bench_case_s1_load_wait,2
rxe_slice,bench_cycles,2618
rxe_slice,bench_long_pdu_rx_bytes_per_cycle,128
rxe_slice,bench_long_pdu_write_bytes_per_cycle,128
rxe_slice,bench_long_pdu_write_ratio,1
rxe_slice,bench_rx_bytes_per_cycle,115.408
rxe_slice,bench_segment_rx_bytes_per_cycle,82.112
rxe_slice,bench_segment_write_bytes_per_cycle,90.658
rxe_slice,bench_segment_write_ratio,0.7083
rxe_slice,bench_slice_bytes,32
rxe_slice,bench_sweep_cycles,259
rxe_slice,bench_write_bytes_per_cycle,115.425
rxe_slice,bench_write_ratio,0.9018
rxe_slice,cell_area_um2,10016.1
rxe_slice,core_area_um2,23275
rxe_slice,die_area_um2,23982.7
rxe_slice,excepted_endpoints,0
rxe_slice,exceptions,2
rxe_slice,hold_slack_ns,0.003622
rxe_slice,period_ns,0.714
rxe_slice,power_mw,45.3061
rxe_slice,setup_slack_ns,0.011601
rxe_slice,synth_cells,44582
rxe_slice,timed_endpoints,62124
rxe_slice,wire_length_um,469469
rxe_top,bench_alarm_cycles,3
rxe_top,bench_cache_hit_cycles_rx0,5
rxe_top,bench_cache_hit_cycles_rx1,5
rxe_top,bench_cache_miss_cycles_rx0,9
rxe_top,bench_cache_miss_cycles_rx1,9
rxe_top,bench_case_hop_gap1,9
rxe_top,bench_case_hop_gap2,14
rxe_top,bench_case_hop_gap3,11
rxe_top,bench_case_hop_gap4,11
rxe_top,bench_case_hop_gap5,8
rxe_top,bench_case_hop_gap6,6
rxe_top,bench_case_hop_gap7,163
rxe_top,bench_case_s1_load_wait,2
rxe_top,bench_cmd_ready_bound_back_to_back,2902
rxe_top,bench_cmd_ready_bound_fence_ending,0
rxe_top,bench_cmd_ready_bound_fence_holds,2901
rxe_top,bench_cmd_ready_bound_fence_random,3195
rxe_top,bench_cmd_ready_bound_fence_tickets,3319
rxe_top,bench_cmd_ready_bound_four_loads,3144
rxe_top,bench_cmd_ready_bound_late_load_full,2901
rxe_top,bench_cmd_ready_bound_late_load_passes,0
rxe_top,bench_cmd_ready_bound_late_load_shared,0
rxe_top,bench_cmd_ready_bound_load_traffic,2901
rxe_top,bench_cmd_ready_bound_lone_beat_b,0
rxe_top,bench_cmd_ready_bound_long_hold,7538
rxe_top,bench_cmd_ready_bound_other_slice,3147
rxe_top,bench_cmd_ready_bound_other_slot,0
rxe_top,bench_cmd_ready_bound_same_cycle,0
rxe_top,bench_cmd_ready_bound_skipped_ahead,2901
rxe_top,bench_cmd_ready_bound_skipped_behind,0
rxe_top,bench_cmd_ready_low_back_to_back,1
rxe_top,bench_cmd_ready_low_fence_ending,0
rxe_top,bench_cmd_ready_low_fence_holds,6
rxe_top,bench_cmd_ready_low_fence_random,183
rxe_top,bench_cmd_ready_low_fence_tickets,278
rxe_top,bench_cmd_ready_low_four_loads,275
rxe_top,bench_cmd_ready_low_late_load_full,6
rxe_top,bench_cmd_ready_low_late_load_passes,0
rxe_top,bench_cmd_ready_low_late_load_shared,0
rxe_top,bench_cmd_ready_low_load_traffic,7
rxe_top,bench_cmd_ready_low_lone_beat_b,0
rxe_top,bench_cmd_ready_low_long_hold,4610
rxe_top,bench_cmd_ready_low_other_slice,278
rxe_top,bench_cmd_ready_low_other_slot,0
rxe_top,bench_cmd_ready_low_same_cycle,0
rxe_top,bench_cmd_ready_low_skipped_ahead,1
rxe_top,bench_cmd_ready_low_skipped_behind,0
rxe_top,bench_cycles,2618
rxe_top,bench_load_traffic_write_bytes_per_cycle,114.782
rxe_top,bench_load_traffic_write_ratio,0.8967
rxe_top,bench_long_hold_rx0_ready_low,5807
rxe_top,bench_long_hold_rx1_ready_low,5782
rxe_top,bench_long_pdu_rx_bytes_per_cycle,128
rxe_top,bench_long_pdu_write_bytes_per_cycle,128
rxe_top,bench_long_pdu_write_ratio,1
rxe_top,bench_rx_bytes_per_cycle,115.408
rxe_top,bench_segment_rx_bytes_per_cycle,82.112
rxe_top,bench_segment_write_bytes_per_cycle,90.658
rxe_top,bench_segment_write_ratio,0.7083
rxe_top,bench_skipped_ahead_rounds_stopped,10
rxe_top,bench_skipped_ahead_rx0_ready_low,98
rxe_top,bench_skipped_behind_rounds_waited,6
rxe_top,bench_slice_bytes,32
rxe_top,bench_sweep_cycles,259
rxe_top,bench_write_bytes_per_cycle,115.425
rxe_top,bench_write_ratio,0.9018
rxe_top,cell_area_um2,15419.3
rxe_top,core_area_um2,183281
rxe_top,die_area_um2,185152
rxe_top,excepted_endpoints,228
rxe_top,exceptions,8
rxe_top,hold_slack_ns,0.006863
rxe_top,max_delays_ns,0.714
rxe_top,multicycles,13
rxe_top,outline_aspect,1.2999
rxe_top,period_ns,0.714
rxe_top,power_mw,387.502
rxe_top,setup_slack_ns,0.023405
rxe_top,synth_cells,72065
rxe_top,timed_endpoints,97588
rxe_top,wire_length_um,1.30075e+06
rxe_top,write_throughput_ratio,0.901758
