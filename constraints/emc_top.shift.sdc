# Top level, scan shift

# both clocks at the shift rate
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold scan on by case analysis, because the shift mode is defined by scan_en at 1.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] emc_top.common.sdc]

# scan chains, 4 for the core registers and 5 for the ring registers
set scan_budget 4000
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -max $scan_budget $core_chains
set_input_delay {*}$core_outside -min 0 $core_chains
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -max $scan_budget $core_chains
set_output_delay {*}$core_outside -min 0 $core_chains
set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[5]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[5]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[5]}]
