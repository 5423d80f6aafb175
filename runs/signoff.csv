name,figure,value
afq_link,bench_ack_to_release_cycles,12
afq_link,bench_cycles,1949
afq_link,bench_link_flits_per_cycle,1
afq_link,bench_nak_to_replay_cycles,7
afq_link,bench_release_per_cycle,1
afq_link,cell_area_um2,2153.5
afq_link,core_area_um2,8809.94
afq_link,die_area_um2,9612.89
afq_link,excepted_endpoints,0
afq_link,exceptions,2
afq_link,hold_slack_ns,0.0076
afq_link,period_ns,0.909
afq_link,power_mw,33.4128
afq_link,setup_slack_ns,0.066457
afq_link,synth_cells,10131
afq_link,timed_endpoints,13308
afq_link,wire_length_um,104430
