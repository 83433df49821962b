# Bank partition, scan shift

# core clock at the shift rate
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Hold scan on by case analysis, because the shift mode is defined by scan_en at 1.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] emc_bank.common.sdc]

# scan chains
set scan_budget 4000
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
