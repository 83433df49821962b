# Bank trial global route

source flow/emc_bank/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
stage_open 5_place

# Route on the bank's layers, with the kit's share of each layer kept back
# for the detailed router
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_reserve
report_trial_route 5_place $clock_port
