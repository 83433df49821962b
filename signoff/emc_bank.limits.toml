# Obidos-EMC bank partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the bank's estimate of 27,000 cells
cells = 54000

[limits]
# the bank's share of the 3% static drop per rail
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# core clock, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# core clock, scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# macro power counted by the specification
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_32x46 = 1.0

# outline: standard cells and macros of the frozen RTL at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 44600
