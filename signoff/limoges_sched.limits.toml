# limoges_sched: the top, with four sched_bank partitions
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per-rail budget; each bank has 1%

[routing]
top_layer = "M7"                   # the top routes M1-M7
top_supply_layer = "M9"            # M8-M9 carry power

[power]
macro_mw.fakeram_256x128 = 4.0     # each SRAM counts 4 mW

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# any other clock the constraints create
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# enqueue from the traffic manager
[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# dequeue to the egress DMA
[[timing.port]]
name = "deq_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# configuration bus
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# scan chains
[[timing.port]]
name = "scan_s*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# every other port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# sustained rate, from the testbench's workload run
[[goal]]
figure = "bench_enq_rate_mops"
min = 225.0

[[goal]]
figure = "bench_deq_rate_mops"
min = 225.0

# dequeue latency from egress ready to flow ID valid, worst over every bank and every run
[[goal]]
figure = "bench_max_deq_latency_cycles"
max = 11

# outline at RTL freeze: the bounding box of the L at 1.6:1, two 150.5 um banks, a 12 um
# channel, the 16 um strip under the notch and a 1.08 um margin high (331.2 um), 1.6 times
# that wide (530.0 um)
[[goal]]
figure = "die_area_um2"
max = 175600
