name,figure,value
router,bench_back_to_back_1flit_backlog_flits_per_cycle,0.34
router,bench_back_to_back_1flit_stream_flits_per_cycle,0.348
router,bench_back_to_back_2flit_backlog_flits_per_cycle,0.681
router,bench_back_to_back_2flit_stream_flits_per_cycle,1
router,bench_cycles,6892
router,bench_head_latency_cycles,6
router,bench_throughput_gbps,30.24
router,bench_throughput_shared_class_3flit_gbps,30.24
router,bench_throughput_shared_class_6flit_gbps,30.24
router,bench_throughput_shared_class_gbps,30.24
router,cell_area_um2,1.0104e+06
router,core_area_um2,5.63109e+06
router,die_area_um2,5.77735e+06
router,excepted_endpoints,0
router,exceptions,2
router,hold_slack_ns,0.109408
router,period_ns,9.523
router,power_mw,254.741
router,setup_slack_ns,0.314387
router,synth_cells,75055
router,timed_endpoints,67230
router,wire_length_um,6.64678e+06
router_1_2,bench_back_to_back_1flit_backlog_flits_per_cycle,1
router_1_2,bench_back_to_back_1flit_stream_flits_per_cycle,1
router_1_2,bench_back_to_back_2flit_backlog_flits_per_cycle,1
router_1_2,bench_back_to_back_2flit_stream_flits_per_cycle,1
router_1_2,bench_cycles,10660
router_1_2,bench_head_latency_cycles,6
router_1_2,bench_throughput_1flit_gbps,30.24
router_1_2,bench_throughput_gbps,30.24
router_1_2,bench_throughput_shared_class_3flit_gbps,30.24
router_1_2,bench_throughput_shared_class_6flit_gbps,30.24
router_1_2,bench_throughput_shared_class_gbps,30.24
router_1_2,cell_area_um2,1.28388e+06
router_1_2,core_area_um2,5.63109e+06
router_1_2,die_area_um2,5.77735e+06
router_1_2,excepted_endpoints,0
router_1_2,exceptions,2
router_1_2,hold_slack_ns,0.078443
router_1_2,period_ns,9.523
router_1_2,power_mw,259.426
router_1_2,setup_slack_ns,0.116478
router_1_2,synth_cells,93106
router_1_2,timed_endpoints,86130
router_1_2,wire_length_um,7.70798e+06
router_1_3,bench_back_to_back_1flit_backlog_flits_per_cycle,1
router_1_3,bench_back_to_back_1flit_stream_flits_per_cycle,1
router_1_3,bench_back_to_back_2flit_backlog_flits_per_cycle,1
router_1_3,bench_back_to_back_2flit_stream_flits_per_cycle,1
router_1_3,bench_cycles,10660
router_1_3,bench_head_latency_cycles,6
router_1_3,bench_throughput_1flit_gbps,30.24
router_1_3,bench_throughput_gbps,30.24
router_1_3,bench_throughput_shared_class_3flit_gbps,30.24
router_1_3,bench_throughput_shared_class_6flit_gbps,30.24
router_1_3,bench_throughput_shared_class_gbps,30.24
router_1_3,cell_area_um2,1.3207e+06
router_1_3,core_area_um2,5.63109e+06
router_1_3,die_area_um2,5.77735e+06
router_1_3,excepted_endpoints,0
router_1_3,exceptions,2
router_1_3,hold_slack_ns,0.086454
router_1_3,period_ns,9.523
router_1_3,power_mw,263.123
router_1_3,setup_slack_ns,0.141275
router_1_3,synth_cells,95253
router_1_3,timed_endpoints,86812
router_1_3,wire_length_um,8.03722e+06
router_1_4,bench_back_to_back_1flit_backlog_flits_per_cycle,1
router_1_4,bench_back_to_back_1flit_stream_flits_per_cycle,1
router_1_4,bench_back_to_back_2flit_backlog_flits_per_cycle,1
router_1_4,bench_back_to_back_2flit_stream_flits_per_cycle,1
router_1_4,bench_cycles,10660
router_1_4,bench_head_latency_cycles,6
router_1_4,bench_throughput_1flit_gbps,30.24
router_1_4,bench_throughput_gbps,30.24
router_1_4,bench_throughput_shared_class_3flit_gbps,30.24
router_1_4,bench_throughput_shared_class_6flit_gbps,30.24
router_1_4,bench_throughput_shared_class_gbps,30.24
router_1_4,cell_area_um2,1.32846e+06
router_1_4,core_area_um2,5.63109e+06
router_1_4,die_area_um2,5.77735e+06
router_1_4,excepted_endpoints,0
router_1_4,exceptions,2
router_1_4,hold_slack_ns,0.045393
router_1_4,period_ns,9.523
router_1_4,power_mw,263.554
router_1_4,setup_slack_ns,0.245429
router_1_4,synth_cells,95231
router_1_4,timed_endpoints,86812
router_1_4,wire_length_um,7.86676e+06
router_eco,bench_back_to_back_1flit_backlog_flits_per_cycle,1
router_eco,bench_back_to_back_1flit_stream_flits_per_cycle,1
router_eco,bench_back_to_back_2flit_backlog_flits_per_cycle,1
router_eco,bench_back_to_back_2flit_stream_flits_per_cycle,1
router_eco,bench_cycles,10660
router_eco,bench_head_latency_cycles,6
router_eco,bench_throughput_1flit_gbps,30.24
router_eco,bench_throughput_gbps,30.24
router_eco,bench_throughput_shared_class_3flit_gbps,30.24
router_eco,bench_throughput_shared_class_6flit_gbps,30.24
router_eco,bench_throughput_shared_class_gbps,30.24
router_eco,cell_area_um2,1.25387e+06
router_eco,core_area_um2,5.63109e+06
router_eco,die_area_um2,5.77735e+06
router_eco,excepted_endpoints,0
router_eco,exceptions,2
router_eco,hold_slack_ns,0.078715
router_eco,period_ns,9.523
router_eco,power_mw,259.37
router_eco,setup_slack_ns,0.117504
router_eco,synth_cells,92712
router_eco,timed_endpoints,86130
router_eco,wire_length_um,7.68068e+06
