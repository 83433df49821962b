# Top level, both modes

# margins
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# electrical limits
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# loads and drivers
set_load 4 [all_outputs]

# Leave the drivers out when timing views are written, because a view would
# otherwise count the clock driver into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# lookup requests and gradient rows, north
set link_budget 450
set link_inputs [get_ports {req_valid req_index* req_tag* grad_valid grad_index* grad_data* grad_last}]
set_input_delay {*}$core_outside -max $link_budget $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set link_outputs [get_ports {req_ready grad_ready}]
set_output_delay {*}$core_outside -max $link_budget $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# lookup responses, north east
set_input_delay {*}$core_outside -max $link_budget [get_ports rsp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rsp_ready]
set link_outputs [get_ports {rsp_valid rsp_data* rsp_tag* rsp_last}]
set_output_delay {*}$core_outside -max $link_budget $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# AXI4 manager, south
set axi_budget 400
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp* axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_input_delay {*}$core_outside -max $axi_budget $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set axi_outputs [get_ports {axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wdata* axi_wlast axi_bready axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_output_delay {*}$core_outside -max $axi_budget $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# register ring, west
set ring_budget 4000
set ring_inputs [get_ports {ring_in_valid ring_in_frame*}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_frame*}]
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# The reset pins are asynchronous and reach only the first stage of their
# synchronizers, so they get a bound of one core period in place of a budget,
# and no hold check.
set crossing_bound $core_period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The ring and core domains meet only at synchronizers and at data held stable
# while its request crosses, so each direction is bounded by one core period
# in place of a timed path, and has no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
