name,figure,value
emc_bank,bench_cycles,5616
emc_bank,bench_grad_row_cycles,4
emc_bank,bench_hit_latency_cycles,13
emc_bank,bench_lookup_row_cycles,4
emc_bank,cell_area_um2,9701.15
emc_bank,core_area_um2,41545.3
emc_bank,die_area_um2,42438.5
emc_bank,excepted_endpoints,16
emc_bank,exceptions,6
emc_bank,hold_slack_ns,0.003334
emc_bank,max_delays_ns,10
emc_bank,period_ns,1
emc_bank,power_mw,83.6027
emc_bank,setup_slack_ns,0.029215
emc_bank,synth_cells,43517
emc_bank,timed_endpoints,58298
emc_bank,wire_length_um,746450
