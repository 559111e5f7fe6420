name,figure,value
requester,bench_completion_gbps,256
requester,bench_cycles,6562
requester,bench_event_alternate_share,1
requester,bench_large_write_wait_cycles,38
requester,bench_request_gbps,256
requester,bench_toggle_alternate_request_gbps,128
requester,bench_toggle_random_request_gbps,128.847
requester,bench_two_threads_cfg_reset_request_gbps,256
requester,bench_two_threads_read_request_gbps,256
requester,bench_two_threads_request_gbps,256
requester,bench_two_threads_two_groups_request_gbps,256
requester,cell_area_um2,8518.82
requester,core_area_um2,23343.2
requester,die_area_um2,24149.2
requester,excepted_endpoints,60
requester,exceptions,15
requester,hold_slack_ns,0.005359
requester,max_delays_ns,1.8
requester,period_ns,1
requester,power_mw,110.429
requester,setup_slack_ns,0.116299
requester,synth_cells,44009
requester,timed_endpoints,51966
requester,wire_length_um,452091
