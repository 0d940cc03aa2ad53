name,figure,value
limoges_sched,bench_ceiling_stream_enq_rate_mops,225.02
limoges_sched,bench_deq_latency_cycles,10
limoges_sched,bench_deq_rate_mops,225.02
limoges_sched,bench_enq_rate_mops,225.02
limoges_sched,bench_onebank_shaped_worst_enq_rate_mops,225.02
limoges_sched,bench_rising_stream_enq_rate_mops,225.02
limoges_sched,bench_rising_stream_split_rise,23
limoges_sched,bench_shaped_end_ns,311792
limoges_sched,bench_shaped_start_ns,200692
limoges_sched,cell_area_um2,3380.05
limoges_sched,core_area_um2,173464
limoges_sched,die_area_um2,175319
limoges_sched,excepted_endpoints,308
limoges_sched,exceptions,11
limoges_sched,hold_slack_ns,0.014915
limoges_sched,max_delays_ns,11.111
limoges_sched,period_ns,1.111
limoges_sched,power_mw,159.198
limoges_sched,setup_slack_ns,0.087331
limoges_sched,synth_cells,16663
limoges_sched,timed_endpoints,21122
limoges_sched,wire_length_um,294289
sched_bank,bench_cycles,47642
sched_bank,cell_area_um2,9277.84
sched_bank,core_area_um2,22052.2
sched_bank,die_area_um2,22698.4
sched_bank,excepted_endpoints,0
sched_bank,exceptions,1
sched_bank,hold_slack_ns,0.010748
sched_bank,period_ns,1.111
sched_bank,power_mw,31.8054
sched_bank,setup_slack_ns,0.013166
sched_bank,synth_cells,53004
sched_bank,timed_endpoints,46644
sched_bank,wire_length_um,526155
