name,figure,value
requester,bench_completion_gbps,256
requester,bench_cycles,6572
requester,bench_event_alternate_share,1
requester,bench_large_write_wait_cycles,38
requester,bench_request_gbps,256
requester,bench_timeout_phase_cycles,0
requester,bench_toggle_alternate_request_gbps,128
requester,bench_toggle_random_request_gbps,128.847
requester,bench_two_threads_cfg_reset_request_gbps,256
requester,bench_two_threads_read_request_gbps,256
requester,bench_two_threads_request_gbps,256
requester,bench_two_threads_two_groups_request_gbps,256
requester,cell_area_um2,8595.68
requester,core_area_um2,23343.2
requester,die_area_um2,24149.2
requester,excepted_endpoints,60
requester,exceptions,15
requester,hold_slack_ns,0.007427
requester,max_delays_ns,1.8
requester,period_ns,1
requester,power_mw,60.6
requester,setup_slack_ns,0.076883
requester,synth_cells,43308
requester,timed_endpoints,52076
requester,wire_length_um,449102
requester_1200,bench_completion_gbps,307.323
requester_1200,bench_cycles,6572
requester_1200,bench_event_alternate_share,1
requester_1200,bench_large_write_wait_cycles,38
requester_1200,bench_request_gbps,307.323
requester_1200,bench_timeout_phase_cycles,0
requester_1200,bench_toggle_alternate_request_gbps,153.661
requester_1200,bench_toggle_random_request_gbps,152.645
requester_1200,bench_two_threads_cfg_reset_request_gbps,307.323
requester_1200,bench_two_threads_read_request_gbps,307.323
requester_1200,bench_two_threads_request_gbps,307.323
requester_1200,bench_two_threads_two_groups_request_gbps,307.323
requester_1200,cell_area_um2,8652.81
requester_1200,core_area_um2,23343.2
requester_1200,die_area_um2,24149.2
requester_1200,excepted_endpoints,60
requester_1200,exceptions,15
requester_1200,hold_slack_ns,0.006254
requester_1200,max_delays_ns,1.8
requester_1200,period_ns,0.833
requester_1200,power_mw,72.3884
requester_1200,setup_slack_ns,0.006214
requester_1200,synth_cells,43319
requester_1200,timed_endpoints,52076
requester_1200,wire_length_um,461012
requester_eco1,bench_completion_gbps,256
requester_eco1,bench_cycles,6562
requester_eco1,bench_event_alternate_share,1
requester_eco1,bench_large_write_wait_cycles,38
requester_eco1,bench_request_gbps,256
requester_eco1,bench_toggle_alternate_request_gbps,128
requester_eco1,bench_toggle_random_request_gbps,128.847
requester_eco1,bench_two_threads_cfg_reset_request_gbps,256
requester_eco1,bench_two_threads_read_request_gbps,256
requester_eco1,bench_two_threads_request_gbps,256
requester_eco1,bench_two_threads_two_groups_request_gbps,256
requester_eco1,cell_area_um2,8524.36
requester_eco1,core_area_um2,23343.2
requester_eco1,die_area_um2,24149.2
requester_eco1,excepted_endpoints,60
requester_eco1,exceptions,15
requester_eco1,hold_slack_ns,0.005471
requester_eco1,max_delays_ns,1.8
requester_eco1,period_ns,1
requester_eco1,power_mw,110.447
requester_eco1,setup_slack_ns,0.116304
requester_eco1,synth_cells,43863
requester_eco1,timed_endpoints,51992
requester_eco1,wire_length_um,455001
requester_eco2,bench_completion_gbps,256
requester_eco2,bench_cycles,6562
requester_eco2,bench_event_alternate_share,1
requester_eco2,bench_large_write_wait_cycles,38
requester_eco2,bench_request_gbps,256
requester_eco2,bench_toggle_alternate_request_gbps,128
requester_eco2,bench_toggle_random_request_gbps,128.847
requester_eco2,bench_two_threads_cfg_reset_request_gbps,256
requester_eco2,bench_two_threads_read_request_gbps,256
requester_eco2,bench_two_threads_request_gbps,256
requester_eco2,bench_two_threads_two_groups_request_gbps,256
requester_eco2,cell_area_um2,8532.43
requester_eco2,core_area_um2,23343.2
requester_eco2,die_area_um2,24149.2
requester_eco2,excepted_endpoints,60
requester_eco2,exceptions,15
requester_eco2,hold_slack_ns,0.005235
requester_eco2,max_delays_ns,1.8
requester_eco2,period_ns,1
requester_eco2,power_mw,60.2329
requester_eco2,setup_slack_ns,0.116292
requester_eco2,synth_cells,44355
requester_eco2,timed_endpoints,52032
requester_eco2,wire_length_um,455036
requester_eco3,bench_completion_gbps,256
requester_eco3,bench_cycles,6562
requester_eco3,bench_event_alternate_share,1
requester_eco3,bench_large_write_wait_cycles,38
requester_eco3,bench_request_gbps,256
requester_eco3,bench_toggle_alternate_request_gbps,128
requester_eco3,bench_toggle_random_request_gbps,128.847
requester_eco3,bench_two_threads_cfg_reset_request_gbps,256
requester_eco3,bench_two_threads_read_request_gbps,256
requester_eco3,bench_two_threads_request_gbps,256
requester_eco3,bench_two_threads_two_groups_request_gbps,256
requester_eco3,cell_area_um2,8589.44
requester_eco3,core_area_um2,23343.2
requester_eco3,die_area_um2,24149.2
requester_eco3,excepted_endpoints,60
requester_eco3,exceptions,15
requester_eco3,hold_slack_ns,0.005235
requester_eco3,max_delays_ns,1.8
requester_eco3,period_ns,1
requester_eco3,power_mw,60.2335
requester_eco3,setup_slack_ns,0.116292
requester_eco3,synth_cells,44355
requester_eco3,timed_endpoints,52032
requester_eco3,wire_length_um,455456
requester_eco4,bench_completion_gbps,256
requester_eco4,bench_cycles,6572
requester_eco4,bench_event_alternate_share,1
requester_eco4,bench_large_write_wait_cycles,38
requester_eco4,bench_request_gbps,256
requester_eco4,bench_toggle_alternate_request_gbps,128
requester_eco4,bench_toggle_random_request_gbps,128.847
requester_eco4,bench_two_threads_cfg_reset_request_gbps,256
requester_eco4,bench_two_threads_read_request_gbps,256
requester_eco4,bench_two_threads_request_gbps,256
requester_eco4,bench_two_threads_two_groups_request_gbps,256
requester_eco4,cell_area_um2,8589.44
requester_eco4,core_area_um2,23343.2
requester_eco4,die_area_um2,24149.2
requester_eco4,excepted_endpoints,60
requester_eco4,exceptions,15
requester_eco4,hold_slack_ns,0.005728
requester_eco4,max_delays_ns,1.8
requester_eco4,period_ns,1
requester_eco4,power_mw,60.2295
requester_eco4,setup_slack_ns,0.11021
requester_eco4,synth_cells,44357
requester_eco4,timed_endpoints,52038
requester_eco4,wire_length_um,456810
