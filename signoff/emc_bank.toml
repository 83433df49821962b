# Obidos-EMC bank partition
include = "signoff/emc_bank.limits.toml"
design = "designs/emc_bank.json"

[files]
synth = "build/synth/emc_bank/synth.v"
def = "build/emc_bank/final.def"
gds = "build/emc_bank/final.gds"

[timing]
max_slew_ns = 0.25
max_fanout = 32

# scan chains, at the shift rate
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# station links, register to register with the top
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/emc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emc_bank.shift.sdc"]

# kit macros with their own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# inputs the bank does not read
[[allow]]
what = "unread_input"
names = ["b_resp[0]", "r_resp[0]", "gb_last"]
reason = "bit 0 of an AXI response tells OKAY from EXOKAY, and the bank asks for no exclusive access, so it reads only the error bit; the gradient queue numbers a row's beats itself and checks gb_last by an assertion alone"

# scan chains in the functional mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan_in moves only in the shift mode; in the functional mode scan_en holds every chain, so nothing is taken from it"
