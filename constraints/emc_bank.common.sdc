# Bank partition, both modes

# margins
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macro views are typical only, so their delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46 */fakeram7_64x256}]

# electrical limits
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# loads and drivers
set_load 4 [all_outputs]

# Leave the drivers out when the partition's timing views are written, because
# the view would otherwise count the clock driver into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# station links
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set link_budget 500
set link_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en scan_in*}]]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set link_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
