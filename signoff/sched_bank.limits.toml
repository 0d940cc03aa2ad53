# sched_bank: one bank partition of limoges-sched, placed four times at the top
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the planned 25,000 cells of one bank

[limits]
ir_drop_pct = 1.0                  # the bank's share of the 3% per-rail budget; the top has 2%

[routing]
top_layer = "M6"                   # partitions route M1-M6
top_supply_layer = "M6"            # M7 belongs to the top's signals, M8-M9 to the top's grid

[power]
macro_mw.fakeram7_64x256 = 4.0     # each SRAM counts 4 mW

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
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
