name,figure,value
limoges_sched,bench_deq_latency_cycles,10
limoges_sched,bench_deq_rate_mops,225.02
limoges_sched,bench_enq_rate_mops,225.02
limoges_sched,cell_area_um2,3368.36
limoges_sched,core_area_um2,173464
limoges_sched,die_area_um2,175319
limoges_sched,excepted_endpoints,308
limoges_sched,exceptions,12
limoges_sched,hold_slack_ns,0.008739
limoges_sched,max_delays_ns,11.111
limoges_sched,period_ns,1.111
limoges_sched,power_mw,154.638
limoges_sched,setup_slack_ns,0.077812
limoges_sched,synth_cells,16663
limoges_sched,timed_endpoints,17202
limoges_sched,wire_length_um,293859
sched_bank,bench_cycles,44227
sched_bank,cell_area_um2,9147.8
sched_bank,core_area_um2,22052.2
sched_bank,die_area_um2,22698.4
sched_bank,excepted_endpoints,0
sched_bank,exceptions,2
sched_bank,hold_slack_ns,0.008459
sched_bank,period_ns,1.111
sched_bank,power_mw,30.9153
sched_bank,setup_slack_ns,0.032595
sched_bank,synth_cells,54175
sched_bank,timed_endpoints,37294
sched_bank,wire_length_um,514596
