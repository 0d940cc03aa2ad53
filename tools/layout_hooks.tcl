# laypnr's repair_timing pads every end that meets hold narrowly, for coupling and variation
# (RSZ-9495), unless its hold margin is below zero. The flow repairs hold against an uncertainty
# widened by its own margin, so that padding would only add buffers to ends that already meet the
# widened check: at the top it added 3,454 in shift mode to ends that all met hold by 8.9 ps.
set ::hold_repair_margin -0.001
