# Top level, B0

# The mode file that sources this one names the mode. Read alone, as the
# layout flow reads it, it gives the functional timing with scan_en left
# free, so that the shift paths between scan flops get hold repair too.
if {![info exists sdc_mode]} {
  set sdc_mode layout
}
set shift_period 10000

# clocks
if {$sdc_mode eq "shift"} {
  set core_period $shift_period
} else {
  set core_period 1000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# scan enable
if {$sdc_mode eq "func"} {
  # Hold scan off by case analysis, because scan_en is tied to 0 in normal operation.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Hold scan on by case analysis, because the shift mode is defined by scan_en at 1.
  set_case_analysis 1 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# electrical limits
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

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

# lookup responses, east
set_input_delay {*}$core_outside -max $link_budget [get_ports rsp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rsp_ready]
set response_budget 550
set response_outputs [get_ports {rsp_valid rsp_data* rsp_tag* rsp_last}]
set_output_delay {*}$core_outside -max $response_budget $response_outputs
set_output_delay {*}$core_outside -min 0 $response_outputs

# AXI4 manager, south
set axi_budget 500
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

# scan chains, 0 to 4 on the core registers and 5 on the ring registers
set scan_budget 4000
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
if {$sdc_mode eq "func"} {
  # The chains move only in the shift mode, which times them. Here scan_en
  # holds them still, so their ports get a bound of one shift period and no
  # hold check.
  set_max_delay -ignore_clock_latency $shift_period -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay -ignore_clock_latency $shift_period -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
} else {
  set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
  set_input_delay {*}$core_outside -min 0 $core_scan_inputs
  set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
  set_output_delay {*}$core_outside -min 0 $core_scan_outputs
  set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[5]}]
  set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[5]}]
  set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[5]}]
  set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[5]}]
}

# In the layout flow's timing the core chains and scan_en run at the core
# rate. They shift only at the shift rate, and scan_en changes only between
# shift and capture, so their ports get the ten core cycles of one shift
# period.
if {$sdc_mode eq "layout"} {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path -setup 10 -from $core_scan_inputs
  set_multicycle_path -hold 9 -from $core_scan_inputs
  set_multicycle_path -setup 10 -to $core_scan_outputs
  set_multicycle_path -hold 9 -to $core_scan_outputs

  # scan_en also reaches the ring registers, which shift on ring_clk. Those
  # paths get the same budget on ring_clk, because timed from core_clk they
  # fall under the one core period bound between the domains. The cross pairs
  # below exist only because scan_en carries a delay for each clock, so each
  # domain's registers are timed against their own clock alone.
  set_input_delay {*}$ring_outside -max $scan_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}

# The reset pins are asynchronous and reach only the first stage of their
# synchronizers, so they get a bound of one core period in place of a budget,
# and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# In the layout flow's timing the reset pins also get their clocks, so that
# the synchronizers' first stages count as constrained. The bound above still
# decides.
if {$sdc_mode eq "layout"} {
  set_input_delay -clock core_clk 0 [get_ports core_rst_n]
  set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
}

# The ring and core domains meet only at synchronizers and at data held stable
# while its request crosses, so each direction is bounded by one core period
# in place of a timed path, and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
