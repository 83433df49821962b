name,figure,value
emc_bank,bench_cycles,5586
emc_bank,bench_grad_row_cycles,4
emc_bank,bench_hit_latency_cycles,13
emc_bank,bench_lookup_row_cycles,4
emc_bank,cell_area_um2,9857.55
emc_bank,core_area_um2,41505.1
emc_bank,die_area_um2,42390.7
emc_bank,excepted_endpoints,16
emc_bank,exceptions,6
emc_bank,hold_slack_ns,0.008214
emc_bank,max_delays_ns,10
emc_bank,period_ns,1
emc_bank,power_mw,84.194
emc_bank,setup_slack_ns,0.02969
emc_bank,synth_cells,43517
emc_bank,timed_endpoints,58296
emc_bank,wire_length_um,762417
