include = "signoff/limoges_sched.limits.toml"
design = "designs/limoges_sched.json"

[files]
synth = "build/limoges_sched/synth.v"
def = "build/limoges_sched/final.def"
gds = "build/limoges_sched/final.gds"

# activity of the sustained run with shaped flows at 75% of capacity
[power]
from_ns = "shaped_start_ns"
to_ns = "shaped_end_ns"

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

# APB handshake between the bus and main domains
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_apb.u_front.request", "u_apb.u_back.ack", "u_flow_state.initialized"]
reason = "the request and acknowledge levels of the four-phase handshake, and the main domain's initialization flag, each pass a bit_sync pair"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_apb_reset_sync.sync_stage2"]
reason = "the bus domain's reset level passes a bit_sync pair, so that the main side holds its half of the handshake idle while the bus side is in reset"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_apb.u_front.address", "u_apb.u_front.write", "u_apb.u_front.write_data", "u_apb.u_front.flow_index"]
reason = "held stable from before the request rises until the acknowledge returns, and taken by the main domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_apb.u_back.read_data", "u_apb.u_back.error"]
reason = "held stable from before the acknowledge rises until the request falls, and taken by the bus domain only on the synchronized acknowledge"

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

# APB inputs that carry nothing the registers use
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts when apb_psel is high, and apb_pready rises no earlier than the access phase, so the access phase needs no decoding"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 15"
