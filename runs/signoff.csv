name,figure,value
router,bench_back_to_back_1flit_backlog_flits_per_cycle,0.34
router,bench_back_to_back_1flit_stream_flits_per_cycle,0.348
router,bench_back_to_back_2flit_backlog_flits_per_cycle,0.681
router,bench_back_to_back_2flit_stream_flits_per_cycle,1
router,bench_cycles,3948
router,bench_head_latency_cycles,6
router,bench_throughput_gbps,30.24
router,cell_area_um2,912205
router,core_area_um2,5.51348e+06
router,die_area_um2,5.65822e+06
router,excepted_endpoints,0
router,exceptions,2
router,hold_slack_ns,0.090621
router,period_ns,9.523
router,power_mw,245.716
router,setup_slack_ns,0.673187
router,synth_cells,65580
router,timed_endpoints,65438
router,wire_length_um,5.87566e+06
