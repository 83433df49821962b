{
  "top": "emc_top",
  "files": [
    "rtl/emc_pkg.sv",
    "rtl/emc_arbiter.sv",
    "rtl/emc_axi_merge.sv",
    "rtl/emc_axi_port.sv",
    "rtl/emc_bank.sv",
    "rtl/emc_bf16_round.sv",
    "rtl/emc_clock_gate.sv",
    "rtl/emc_fifo.sv",
    "rtl/emc_fill_wb.sv",
    "rtl/emc_flush_walk.sv",
    "rtl/emc_fp32_add.sv",
    "rtl/emc_fp32_mul.sv",
    "rtl/emc_grad_queue.sv",
    "rtl/emc_inflight_check.sv",
    "rtl/emc_input_stage.sv",
    "rtl/emc_lane_ctrl.sv",
    "rtl/emc_lane_datapath.sv",
    "rtl/emc_macro_arb.sv",
    "rtl/emc_miss_table.sv",
    "rtl/emc_port_queue.sv",
    "rtl/emc_regs.sv",
    "rtl/emc_relay.sv",
    "rtl/emc_reset_sync.sv",
    "rtl/emc_reset_tree.sv",
    "rtl/emc_ring_node.sv",
    "rtl/emc_rsp_buffer.sv",
    "rtl/emc_rsp_fifo.sv",
    "rtl/emc_rsp_merge.sv",
    "rtl/emc_slot_table.sv",
    "rtl/emc_sram_256x128.sv",
    "rtl/emc_sram_32x46.sv",
    "rtl/emc_sram_64x256.sv",
    "rtl/emc_station.sv",
    "rtl/emc_sync.sv",
    "rtl/emc_tag_pipe.sv",
    "rtl/emc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "emc_tb",
    "files": [
      "model/emc_arith_pkg.sv",
      "model/emc_ref_model.sv",
      "tb/emc_tb_pkg.sv",
      "tb/emc_tb_req_driver.sv",
      "tb/emc_tb_grad_driver.sv",
      "tb/emc_tb_rsp_monitor.sv",
      "tb/emc_tb_axi_memory.sv",
      "tb/emc_tb_ring_master.sv",
      "tb/emc_tb_port_check.sv",
      "tb/emc_tb_runs.sv",
      "tb/emc_tb_tests.sv",
      "tb/emc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=throughput",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ordering",
      "+test=axi",
      "+test=flush",
      "+test=commit",
      "+test=ring",
      "+test=starve",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/emc_ref_model.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.v"
    },
    {
      "name": "fakeram_32x46",
      "model": "tb/models/fakeram_32x46.v"
    },
    {
      "name": "fakeram7_64x256",
      "model": "tb/models/fakeram7_64x256.v"
    },
    {
      "name": "emc_bank"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/emc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
