include = "signoff/limoges_sched.limits.toml"
design = "designs/limoges_sched.json"

[files]
synth = "build/limoges_sched/synth.v"
def = "build/limoges_sched/final.def"
gds = "build/limoges_sched/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/limoges_sched.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/limoges_sched.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "sched_bank"
lef = "build/sched_bank/sched_bank.lef"
gds = "build/sched_bank/final.gds"
lib = { slow = "build/sched_bank/sched_bank_SS.lib", typical = "build/sched_bank/sched_bank_TT.lib", fast = "build/sched_bank/sched_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_so*", "scan_si*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "apb_rst_n"]
reason = "each reset is released through its domain's reset synchronizer"

# scan ports in functional use carry the main-clock budgets
[[timing.port]]
name = "scan_s*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# every other port in shift mode carries the scan budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8
