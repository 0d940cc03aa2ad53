name,figure,value
limoges_sched,bench_deq_latency_cycles,10
limoges_sched,bench_deq_rate_mops,225.02
limoges_sched,bench_enq_rate_mops,225.02
limoges_sched,cell_area_um2,3263.69
limoges_sched,core_area_um2,171762
limoges_sched,die_area_um2,173607
limoges_sched,excepted_endpoints,308
limoges_sched,exceptions,12
limoges_sched,hold_slack_ns,0.014458
limoges_sched,max_delays_ns,11.111
limoges_sched,period_ns,1.111
limoges_sched,power_mw,151.315
limoges_sched,setup_slack_ns,0.101792
limoges_sched,synth_cells,15918
limoges_sched,timed_endpoints,16918
limoges_sched,wire_length_um,306524
sched_bank,bench_cycles,44227
sched_bank,cell_area_um2,9108.65
sched_bank,core_area_um2,22052.2
sched_bank,die_area_um2,22698.4
sched_bank,excepted_endpoints,0
sched_bank,exceptions,2
sched_bank,hold_slack_ns,0.010795
sched_bank,period_ns,1.111
sched_bank,power_mw,30.7565
sched_bank,setup_slack_ns,0.02068
sched_bank,synth_cells,53990
sched_bank,timed_endpoints,37270
sched_bank,wire_length_um,547250
