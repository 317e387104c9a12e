name,figure,value
piculet_cgj,bench_journal_latency_cycles,6
piculet_cgj,bench_one_record_ops_per_kcycle,313
piculet_cgj,bench_region_ops_per_kcycle,500
piculet_cgj,bench_virus_cycles,28742
piculet_cgj,bench_virus_end_ns,31576
piculet_cgj,bench_virus_start_ns,42
piculet_cgj,cell_area_um2,11140.6
piculet_cgj,core_area_um2,30589
piculet_cgj,die_area_um2,31364.8
piculet_cgj,excepted_endpoints,15054
piculet_cgj,exceptions,25
piculet_cgj,hold_slack_ns,0.013608
piculet_cgj,max_delays_ns,35.893
piculet_cgj,period_ns,1.111
piculet_cgj,power_mw,50.3171
piculet_cgj,setup_slack_ns,0.163522
piculet_cgj,synth_cells,64877
piculet_cgj,timed_endpoints,86764
piculet_cgj,wire_length_um,573069
piculet_cgj_1g,bench_journal_latency_cycles,6
piculet_cgj_1g,bench_one_record_ops_per_kcycle,315
piculet_cgj_1g,bench_region_ops_per_kcycle,500
piculet_cgj_1g,bench_virus_cycles,28743
piculet_cgj_1g,bench_virus_end_ns,28396
piculet_cgj_1g,bench_virus_start_ns,42
piculet_cgj_1g,cell_area_um2,11140.6
piculet_cgj_1g,core_area_um2,30589
piculet_cgj_1g,die_area_um2,31364.8
piculet_cgj_1g,excepted_endpoints,15054
piculet_cgj_1g,exceptions,25
piculet_cgj_1g,hold_slack_ns,0.013608
piculet_cgj_1g,max_delays_ns,35.56
piculet_cgj_1g,period_ns,1
piculet_cgj_1g,power_mw,55.6979
piculet_cgj_1g,setup_slack_ns,0.053646
piculet_cgj_1g,synth_cells,64877
piculet_cgj_1g,timed_endpoints,86764
piculet_cgj_1g,wire_length_um,573069
piculet_cgj_1g_range_error,bench_journal_latency_cycles,6
piculet_cgj_1g_range_error,bench_one_record_ops_per_kcycle,313
piculet_cgj_1g_range_error,bench_region_ops_per_kcycle,500
piculet_cgj_1g_range_error,bench_virus_cycles,28742
piculet_cgj_1g_range_error,bench_virus_end_ns,28394
piculet_cgj_1g_range_error,bench_virus_start_ns,42
piculet_cgj_1g_range_error,cell_area_um2,11213.3
piculet_cgj_1g_range_error,core_area_um2,30589
piculet_cgj_1g_range_error,die_area_um2,31364.8
piculet_cgj_1g_range_error,excepted_endpoints,15288
piculet_cgj_1g_range_error,exceptions,26
piculet_cgj_1g_range_error,hold_slack_ns,0.011127
piculet_cgj_1g_range_error,max_delays_ns,35.56
piculet_cgj_1g_range_error,period_ns,1
piculet_cgj_1g_range_error,power_mw,55.6978
piculet_cgj_1g_range_error,setup_slack_ns,0.113487
piculet_cgj_1g_range_error,synth_cells,65218
piculet_cgj_1g_range_error,timed_endpoints,86961
piculet_cgj_1g_range_error,wire_length_um,563590
piculet_cgj_1g_trial,bench_journal_latency_cycles,6
piculet_cgj_1g_trial,bench_one_record_ops_per_kcycle,313
piculet_cgj_1g_trial,bench_region_ops_per_kcycle,500
piculet_cgj_1g_trial,bench_virus_cycles,28742
piculet_cgj_1g_trial,bench_virus_end_ns,28394
piculet_cgj_1g_trial,bench_virus_start_ns,42
piculet_cgj_1g_trial,cell_area_um2,11213.3
piculet_cgj_1g_trial,core_area_um2,30589
piculet_cgj_1g_trial,die_area_um2,31364.8
piculet_cgj_1g_trial,excepted_endpoints,15286
piculet_cgj_1g_trial,exceptions,26
piculet_cgj_1g_trial,hold_slack_ns,0.011724
piculet_cgj_1g_trial,max_delays_ns,35.56
piculet_cgj_1g_trial,period_ns,1
piculet_cgj_1g_trial,power_mw,55.6964
piculet_cgj_1g_trial,setup_slack_ns,0.120554
piculet_cgj_1g_trial,synth_cells,65404
piculet_cgj_1g_trial,timed_endpoints,86955
piculet_cgj_1g_trial,wire_length_um,563108
piculet_cgj_range_error,bench_journal_latency_cycles,6
piculet_cgj_range_error,bench_one_record_ops_per_kcycle,314
piculet_cgj_range_error,bench_region_ops_per_kcycle,500
piculet_cgj_range_error,bench_virus_cycles,28741
piculet_cgj_range_error,bench_virus_end_ns,31574
piculet_cgj_range_error,bench_virus_start_ns,42
piculet_cgj_range_error,cell_area_um2,11213.3
piculet_cgj_range_error,core_area_um2,30589
piculet_cgj_range_error,die_area_um2,31364.8
piculet_cgj_range_error,excepted_endpoints,15288
piculet_cgj_range_error,exceptions,26
piculet_cgj_range_error,hold_slack_ns,0.011127
piculet_cgj_range_error,max_delays_ns,35.893
piculet_cgj_range_error,period_ns,1.111
piculet_cgj_range_error,power_mw,50.3294
piculet_cgj_range_error,setup_slack_ns,0.224487
piculet_cgj_range_error,synth_cells,65218
piculet_cgj_range_error,timed_endpoints,86961
piculet_cgj_range_error,wire_length_um,563590
piculet_cgj_trial,bench_journal_latency_cycles,6
piculet_cgj_trial,bench_one_record_ops_per_kcycle,314
piculet_cgj_trial,bench_region_ops_per_kcycle,500
piculet_cgj_trial,bench_virus_cycles,28741
piculet_cgj_trial,bench_virus_end_ns,31574
piculet_cgj_trial,bench_virus_start_ns,42
piculet_cgj_trial,cell_area_um2,11213.3
piculet_cgj_trial,core_area_um2,30589
piculet_cgj_trial,die_area_um2,31364.8
piculet_cgj_trial,excepted_endpoints,15286
piculet_cgj_trial,exceptions,26
piculet_cgj_trial,hold_slack_ns,0.011724
piculet_cgj_trial,max_delays_ns,35.893
piculet_cgj_trial,period_ns,1.111
piculet_cgj_trial,power_mw,50.3281
piculet_cgj_trial,setup_slack_ns,0.231554
piculet_cgj_trial,synth_cells,65404
piculet_cgj_trial,timed_endpoints,86955
piculet_cgj_trial,wire_length_um,563108
