../../rtl/emc_pkg.sv
../../model/emc_arith_pkg.sv
../../rtl/emc_fp32_mul.sv
../../rtl/emc_fp32_add.sv
../../rtl/emc_bf16_round.sv
../../rtl/emc_lane_datapath.sv
tb_lane_datapath.sv
