# Top level, functional mode

# clocks
set core_period 1000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold scan off by case analysis, because scan_en is tied to 0 in normal operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] emc_top.common.sdc]

# The chains move only in the shift mode, which times them. Here scan_en holds
# them still, so their ports get a bound of one shift period and no hold check.
set shift_period 10000
set_max_delay -ignore_clock_latency $shift_period -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency $shift_period -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
