# Bank partition

# The mode file that sources this one names the mode. Read alone, as the
# layout flow reads it, it gives the functional timing with scan_en left
# free, so that the shift paths between scan flops get hold repair too.
if {![info exists sdc_mode]} {
  set sdc_mode layout
}
set shift_period 10000

# core clock
if {$sdc_mode eq "shift"} {
  set core_period $shift_period
} else {
  set core_period 1000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan enable
if {$sdc_mode eq "func"} {
  # Hold scan off by case analysis, because the top ties scan_en to 0 in normal operation.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Hold scan on by case analysis, because the shift mode is defined by scan_en at 1.
  set_case_analysis 1 [get_ports scan_en]
}

# derates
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

# Keep the driving cell on one line of its own, with no continuation. The
# layout flow writes the bank's timing views from a copy of this file without
# that line, because a view would otherwise count the clock port's driver
# into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# station links, register to register with the top
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set link_budget 500
set link_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en scan_in*}]]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set link_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# scan chains
set scan_budget 4000
if {$sdc_mode eq "func"} {
  # The chains move only in the shift mode, which times them. Here scan_en
  # holds them still, so their ports get a bound of one shift period and no
  # hold check.
  set_max_delay -ignore_clock_latency $shift_period -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay -ignore_clock_latency $shift_period -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
} else {
  set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}

# In the layout flow's timing the chains and scan_en run at the core rate.
# They shift only at the shift rate, and scan_en changes only between shift
# and capture, so their ports get the ten core cycles of one shift period.
if {$sdc_mode eq "layout"} {
  set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_in*}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en scan_in*}]
  set_multicycle_path -setup 10 -to [get_ports scan_out*]
  set_multicycle_path -hold 9 -to [get_ports scan_out*]
}
