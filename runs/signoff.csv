name,figure,value
piculet_cgj,bench_journal_latency_cycles,6
piculet_cgj,bench_one_record_ops_per_kcycle,178
piculet_cgj,bench_region_ops_per_kcycle,500
piculet_cgj,bench_virus_cycles,28805
piculet_cgj,bench_virus_end_ns,31574
piculet_cgj,bench_virus_start_ns,42
piculet_cgj,cell_area_um2,9934.21
piculet_cgj,core_area_um2,30589
piculet_cgj,die_area_um2,31364.8
piculet_cgj,excepted_endpoints,15584
piculet_cgj,exceptions,26
piculet_cgj,hold_slack_ns,0.00963
piculet_cgj,max_delays_ns,35.893
piculet_cgj,period_ns,1.111
piculet_cgj,power_mw,61.776
piculet_cgj,setup_slack_ns,0.072966
piculet_cgj,synth_cells,59280
piculet_cgj,timed_endpoints,80143
piculet_cgj,wire_length_um,505215
