# Top routing

source flow/emc_top/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/route.tcl
set ::clock_tree_built 1
stage_open 6_cts
set_propagated_clock [all_clocks]

# Route globally on the top's layers, with the kit's share of each layer
# kept back for the detailed router
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_reserve
set overflow [route_globally 7_global]
estimate_parasitics -global_routing
report_placed_timing 7_global

# Stop before repair when the first route is far over the limit, because
# repair moves cells but adds no tracks
if {$overflow > 10 * $route_overflow_limit} {
  stage_fail "global route overflow $overflow is more than ten times the limit of $route_overflow_limit"
}

# Repair setup, then hold, on the global routes' wires, and route again
# where cells moved
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement
set overflow [route_globally 7_repaired]
estimate_parasitics -global_routing
report_placed_timing 7_repaired
check_global_route $overflow $route_overflow_limit $route_slack_floor

# Route in detail
set drc_file $build_dir/reports/7_route.drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set violations [count_route_violations $drc_file]
puts "route: detailed route left $violations violations, listed in $drc_file"
if {$violations > $route_violation_limit} {
  stage_fail "$violations violations after detailed routing"
}

stage_save 7_route
