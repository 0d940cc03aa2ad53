name,figure,value
sched_bank,bench_cycles,44227
sched_bank,cell_area_um2,8946.78
sched_bank,core_area_um2,21708.8
sched_bank,die_area_um2,22349.9
sched_bank,excepted_endpoints,0
sched_bank,exceptions,2
sched_bank,hold_slack_ns,0.011736
sched_bank,period_ns,1.111
sched_bank,power_mw,30.1668
sched_bank,setup_slack_ns,0.01497
sched_bank,synth_cells,51219
sched_bank,timed_endpoints,37270
sched_bank,wire_length_um,537300
