model/emc_arith_pkg.sv
model/emc_ref_model.sv
tb/models/fakeram_256x128.v
tb/models/fakeram_32x46.v
tb/models/fakeram7_64x256.v
tb/emc_tb_pkg.sv
tb/emc_tb_req_driver.sv
tb/emc_tb_grad_driver.sv
tb/emc_tb_rsp_monitor.sv
tb/emc_tb_axi_memory.sv
tb/emc_tb_ring_master.sv
tb/emc_tb_port_check.sv
tb/emc_tb_runs.sv
tb/emc_tb_tests.sv
tb/emc_tb.sv
