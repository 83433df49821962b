# Top final layout

source flow/emc_top/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/route.tcl
source $::env(FLOW_ROUTE_HOOKS)
set ::clock_tree_built 1
stage_open 7_eco
set_propagated_clock [all_clocks]

# Fill the rows and check the layout
filler_placement $fill_masters
global_connect
check_placement
check_routed_wiring

# Save the layout before extraction, which drops the router's patches
stage_save_layout 8_final $build_dir/final.def $build_dir/final.v [concat $tap_master $fill_masters]

# Extract the wires, read the constraints again on them as in the repair
# stage, and time every corner. The kit has one set of extraction rules, so
# one file serves all corners.
extract_wires $build_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
read_sdc $sdc_file
report_extracted_timing 8_final $build_dir/final.spef

stage_finish 8_final
