# Bank repair on the routed layout

source flow/emc_bank/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/route.tcl
set ::clock_tree_built 1
stage_open 7_route
set_propagated_clock [all_clocks]

# Time the routed layout on its extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/reports/7_route.spef
report_extracted_timing 7_extracted $build_dir/reports/7_route.spef

# Buffer the ports that repair left on logic, and repair slew and load, in
# an incremental route. Timing is repaired only where it misses, because a
# repair of hold here put 1,750 buffers on the east pair's write data and
# took 100 ps of its setup.
set_global_routing_layer_adjustment $min_layer-$max_layer $route_reserve
global_route -start_incremental
buffer_bare_ports $port_buffer [list $clock_port]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if {[worst_slack -max -corner ss] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst_slack -min -corner ff] < 0} {
  repair_timing -hold -hold_margin 0
}
global_connect
detailed_placement
check_placement
global_route -end_incremental

# Route the changed nets in detail
set drc_file $build_dir/reports/7_eco.drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set violations [count_route_violations $drc_file]
puts "route: detailed route of the repair left $violations violations, listed in $drc_file"
if {$violations > $route_violation_limit} {
  stage_fail "$violations violations after the repair's detailed route"
}

stage_save 7_eco
