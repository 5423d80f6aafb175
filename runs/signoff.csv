name,figure,value
afq_link,bench_ack_to_release_cycles,12
afq_link,bench_cycles,3205
afq_link,bench_expired_hold_cycles,2060
afq_link,bench_expiry_after_last_ack_cycles,1826
afq_link,bench_far_credit_after_return,64
afq_link,bench_far_end_peak_unacked_flits,501
afq_link,bench_far_held_peak_occupancy,64
afq_link,bench_head_wait_to_write_hold_cycles,516
afq_link,bench_link_flits_per_cycle,1
afq_link,bench_nak_to_replay_cycles,7
afq_link,bench_naks_with_lanes_streaming,64
afq_link,bench_neighbour_release_after_expiry_cycles,16
afq_link,bench_new_ack_to_release_cycles,12
afq_link,bench_peak_unacked_flits,501
afq_link,bench_release_per_cycle,1
afq_link,bench_release_wait_cycles,745
afq_link,bench_restart_credit_vc0,96
afq_link,bench_restart_credit_vc1,80
afq_link,bench_restart_credit_vc2,72
afq_link,bench_restart_credit_vc3,100
afq_link,bench_timeout_lowered_to_replay_cycles,13
afq_link,bench_workload_from_ns,352
afq_link,bench_workload_to_ns,1715
afq_link,bench_write_hold_cycles,4104
afq_link,cell_area_um2,2195.33
afq_link,core_area_um2,8821.83
afq_link,die_area_um2,9625.25
afq_link,excepted_endpoints,0
afq_link,exceptions,2
afq_link,hold_slack_ns,0.01236
afq_link,period_ns,0.909
afq_link,power_mw,21.8483
afq_link,setup_slack_ns,0.051323
afq_link,synth_cells,10153
afq_link,timed_endpoints,13332
afq_link,wire_length_um,105406
afq_top,bench_ack_to_release_cycles,12
afq_top,bench_cycles,38491
afq_top,bench_expired_hold_cycles,2060
afq_top,bench_expiry_after_last_ack_cycles,1826
afq_top,bench_far_credit_after_return,64
afq_top,bench_far_end_peak_unacked_flits,501
afq_top,bench_far_held_peak_occupancy,64
afq_top,bench_head_ready_to_release_max_cycles,42
afq_top,bench_head_wait_to_write_hold_cycles,516
afq_top,bench_link_flits_per_cycle,1
afq_top,bench_nak_to_replay_cycles,7
afq_top,bench_naks_with_lanes_streaming,64
afq_top,bench_neighbour_release_after_expiry_cycles,16
afq_top,bench_new_ack_to_release_cycles,12
afq_top,bench_peak_unacked_flits,501
afq_top,bench_queues_release_gap_cycles,0
afq_top,bench_queues_release_intake_per_cycle,0.6
afq_top,bench_queues_release_ready1_low_run_max_cycles,16
afq_top,bench_release_per_cycle,1
afq_top,bench_release_wait_cycles,745
afq_top,bench_restart_credit_vc0,96
afq_top,bench_restart_credit_vc1,80
afq_top,bench_restart_credit_vc2,72
afq_top,bench_restart_credit_vc3,100
afq_top,bench_review_expired_write_hold_cycles,2093
afq_top,bench_timeout_lowered_to_replay_cycles,13
afq_top,bench_timeout_release_run_to_replay_cycles,13
afq_top,bench_workload_from_ns,352
afq_top,bench_workload_to_ns,1715
afq_top,bench_write_hold_cycles,4104
afq_top,cell_area_um2,10134.3
afq_top,core_area_um2,91445.8
afq_top,die_area_um2,97081.8
afq_top,excepted_endpoints,20
afq_top,exceptions,5
afq_top,hold_slack_ns,0.009919
afq_top,max_delays_ns,2.727
afq_top,period_ns,0.909
afq_top,power_mw,138.34
afq_top,setup_slack_ns,0.028093
afq_top,synth_cells,56784
afq_top,timed_endpoints,44892
afq_top,wire_length_um,890984
