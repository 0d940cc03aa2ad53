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

# outline at RTL freeze: the square core that 54% standard-cell utilization gives for
# 9,073.6 um2 of cells and taps beside three 33.25 x 46.8 um macros with 2.16 um halos,
# plus a 1.08 um margin on each side (150.5 um die)
[[goal]]
figure = "die_area_um2"
max = 22700
