# Obidos-EMC top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice its estimate of 15,000 cells
cells = 30000

[limits]
# the top's share of the 3% static drop per rail
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# core clock, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# ring clock, functional
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# core clock, scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ring clock, scan shift
[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# lookup request link, north
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# gradient link, north
[[timing.port]]
name = "grad_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# response link, north east half
[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# AXI4 manager, south
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# register ring input, west
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# register ring output, west
[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# sustained throughput: one lookup row and one gradient row every 4 cycles
[[goal]]
figure = "bench_lookup_row_cycles"
max = 4.0

[[goal]]
figure = "bench_grad_row_cycles"
max = 4.0

# first beat of an uncontended hit
[[goal]]
figure = "bench_hit_latency_cycles"
max = 13

# outline: the 6:1 strip that holds eight banks at 52% utilization side by
# side, with 12 um channels and the top's bands of 64.8 um in all
[[goal]]
figure = "die_area_um2"
max = 491400
