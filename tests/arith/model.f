../../model/emc_arith_pkg.sv
tb_arith_model.sv
