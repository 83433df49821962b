# Bank final layout

source flow/emc_bank/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/route.tcl
set ::clock_tree_built 1
stage_open 7_eco
set_propagated_clock [all_clocks]

# Fill the rows and check the layout
filler_placement $fill_masters
global_connect
check_placement
set faults [check_wiring]
if {$faults > 0} {
  stage_fail "$faults wiring faults"
}

# Save the layout before extraction, which drops the router's patches
stage_save_layout 8_final $build_dir/final.def $build_dir/final.v [concat $tap_master $fill_masters]

# Extract the wires and time every corner on them. The kit has one set of
# extraction rules, so one file serves all corners.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
report_extracted_timing 8_final $build_dir/final.spef

stage_finish 8_final
