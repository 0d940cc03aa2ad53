include = "signoff/sched_bank.limits.toml"
design = "designs/sched_bank.json"

[files]
synth = "build/sched_bank/synth.v"
def = "build/sched_bank/final.def"
gds = "build/sched_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sched_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sched_bank.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

# link budgets: 35% of the period inside the bank, 65% outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_so*", "scan_si*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan"
