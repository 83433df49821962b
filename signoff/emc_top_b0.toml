# Obidos-EMC top level, B0
include = ["signoff/emc_top.limits.toml", "signoff/emc_top.power.toml"]
design = "design.json"

[files]
synth = "build/synth/emc_top/synth.v"
def = "build/emc_top_b0/final.def"
gds = "build/emc_top_b0/final.gds"

[timing]
max_slew_ns = 0.25
max_fanout = 32

# the functional budgets again in the shift mode
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "grad_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan chains, at the shift rate
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# B0's budgets in the functional mode. The locked limits name rsp_* and
# axi_* for this mode and come first, so the command judges these ports
# against their 0.450 and 0.400 ns there, which the SDC's 0.550 and
# 0.500 ns exceed. The entries below restate B0's figures and bind in no
# mode; the shift entries above carry them.
[[timing.port]]
name = ["rsp_valid", "rsp_last", "rsp_tag*", "rsp_data*"]
modes = ["func"]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rsp_ready"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# clocks and resets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["eco/constraints/emc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/emc_top.shift.sdc"]

# kit macros inside the banks, with their own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# the hardened bank partition
[[macro]]
name = "emc_bank"
lef = "build/emc_bank/abstract/emc_bank.lef"
gds = "build/emc_bank/final.gds"
lib = { slow = "build/emc_bank/abstract/emc_bank_ss.lib", typical = "build/emc_bank/abstract/emc_bank_tt.lib", fast = "build/emc_bank/abstract/emc_bank_ff.lib" }

# AXI fields that a line transfer never varies
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
  "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]",
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
  "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]",
  "axi_arlen[0]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]",
  "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
  "axi_awlen[0]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]",
  "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
  "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_awsize[0]",
  "axi_awsize[1]", "axi_awsize[2]", "axi_arburst[0]", "axi_arburst[1]",
  "axi_awburst[0]", "axi_awburst[1]", "axi_arid[3]", "axi_awid[3]"]
reason = "a line moves as one eight-beat INCR burst of 32-byte beats from a 256-byte aligned address, so the low eight address bits, the length, size and burst fields are fixed, and the ID's top bit is 0 because the ID carries the bank number in its low three bits (doc/integration.rst)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_axi_reset_sync.sync_stage", "u_link_reset_sync.sync_stage", "u_rsp_reset_sync.sync_stage"]
reason = "the core reset pin is sampled for assertion and release alike by a two-flop synchronizer beside each group of core ports"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.sync_stage"]
reason = "the ring reset pin is sampled for assertion and release alike by the ring node's two-flop synchronizer"

# each domain's reset state, seen by the other domain
[[crossing]]
scheme = "reset"
from = ["u_regs.core_ready", "u_ring_reset.held_rst_n", "u_ring_reset.u_sync.sync_stage[1]"]
reason = "each domain's reset state crosses through a two-flop synchronizer and cancels the other domain's half of the register access"

# register access between the ring node and the core registers
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ring_ack", "u_ring_node.request"]
reason = "the four-phase request and acknowledge of a register access, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address", "u_ring_node.wdata", "u_ring_node.write"]
reason = "held stable from the request until the acknowledge, and taken by the core once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ring_rdata", "u_regs.ring_status"]
to = ["u_ring_node.answer"]
reason = "held stable from the acknowledge until the request falls, and taken by the ring node once the synchronized acknowledge rises"

# scan chains in the functional mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan_in moves only in the shift mode; in the functional mode scan_en holds every chain, so nothing is taken from it"

# B0 is an ECO on the routed A0 top. Its final DEF is the start, because
# the command cannot read the router's database. The ECO keeps the ports,
# the logic, the clock tree and the outline. Placement is left out, since
# the ECO moves resized cells and removes hold buffers; the make target's
# touched-cell check holds the macros in place.
[frozen]
start = "build/emc_top/final.def"
keep = ["ports", "logic", "clock_tree", "outline"]
