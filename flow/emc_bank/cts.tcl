# Bank clock tree

source flow/emc_bank/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
stage_open 5_place

# Estimate the tree's wires on the layer of its trunks. The kit's default
# clock wire is far more resistive than M5.
set_wire_rc -clock -layer $clock_layer

# Build the tree from SLVT buffers, which repair may not use. The tree's few
# hundred cells are a small part of the 28% that SLVT may take, and LVT
# buffers left the registers about 100 ps later than the budget.
unset_dont_use [get_lib_cells [concat $clock_buffers $clock_root_buffer]]

# Let the tree copy and size the clock gates. A large gate clocks 250 to 510
# registers spread over up to 120 um through three levels of its own, and
# the tree held every other branch back to match it.
unset_dont_use [get_lib_cells $clock_gates]

# Build the tree for the registers alone, with its skew bounded so that it
# spends no skew on slack, and hang the macros on it afterwards
set macro_clocks [detach_macro_clocks $macro_clock_pin]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$::env(FLOW_CLOCK_TREE_OPTIONS)
hang_macro_clocks $macro_clocks $clock_port $clock_gates $macro_clock_buffer
global_connect

# Read the constraints again behind the tree, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_budget core_clk $clock_max_latency $clock_max_skew

# Repair setup, then hold at the fast corner, and legalize
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
report_placed_timing 6_cts
report_clock_budget core_clk $clock_max_latency $clock_max_skew
report_register_insertion core_clk ss [concat $macro_masters $clock_gates]

stage_save 6_cts
