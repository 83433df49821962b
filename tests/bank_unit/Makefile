# Bank unit benches

# Run from the repository root: make -f tests/bank_unit/Makefile
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/bank_rtl/unit
LANES_P ?= 2
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BANK_RTL := $(addprefix $(ROOT)/rtl/,emc_pkg.sv emc_clock_gate.sv emc_sram_256x128.sv emc_sram_32x46.sv \
  emc_sram_64x256.sv emc_grad_queue.sv emc_inflight_check.sv emc_slot_table.sv emc_rsp_buffer.sv \
  emc_tag_pipe.sv emc_miss_table.sv emc_fill_wb.sv emc_flush_walk.sv emc_lane_ctrl.sv emc_macro_arb.sv \
  emc_fp32_add.sv emc_fp32_mul.sv emc_bf16_round.sv emc_lane_datapath.sv emc_bank.sv)
MODELS := $(wildcard $(ROOT)/tb/models/*.v)
SCENARIOS := latency reader hot full race throughput random
SEEDS ?= 1 2 3

VERILATOR_FLAGS := --binary --timing -O2 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 4

RULE_CASES := queue_overflow:no_beat_lost queue_framing:row_of_four miss_overflow:alloc_with_room \
  miss_free_empty:fills_in_order read_data_unasked:read_data_expected \
  write_response_unasked:write_response_expected response_credit_extra:credits_bounded \
  lanes_share_macro:one_lane_operation
RULE_RTL := $(addprefix $(ROOT)/rtl/,emc_pkg.sv emc_clock_gate.sv emc_sram_256x128.sv emc_sram_32x46.sv \
  emc_sram_64x256.sv emc_grad_queue.sv emc_miss_table.sv emc_fill_wb.sv emc_rsp_buffer.sv emc_macro_arb.sv)

.PHONY: all memories rules bank

all: memories rules bank

# write-replacing macro models
memories: $(BUILD)/memories/tb
	@echo "bank unit: memories"
	@$(BUILD)/memories/tb | tee $(BUILD)/memories/run.log | grep -E "passed|failed"
	@grep -q "^1 passed, 0 failed" $(BUILD)/memories/run.log

$(BUILD)/memories/tb: $(ROOT)/tests/bank_unit/tb_memories.sv $(MODELS)
	@mkdir -p $(@D)
	@echo "bank unit: building the memory bench"
	@cd $(@D) && verilator $(VERILATOR_FLAGS) --top-module tb_memories $(ROOT)/rtl/emc_pkg.sv \
	  $(ROOT)/rtl/emc_sram_256x128.sv $(ROOT)/rtl/emc_sram_32x46.sv $(ROOT)/rtl/emc_sram_64x256.sv \
	  $(MODELS) $< -o $@ > build.log 2>&1 || { tail -20 build.log; exit 1; }

# each unit's assertions against input that breaks them
rules: $(BUILD)/rules/tb
	@passed=0; failed=0; \
	for item in $(RULE_CASES); do \
	  case=$${item%%:*}; label=$${item##*:}; \
	  echo "bank unit: rule $$label on case $$case"; \
	  if $< +case=$$case 2>&1 | grep -q "Assertion failed in tb_rules\..*\.$$label"; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "  $$label did not fire"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BUILD)/rules/tb: $(RULE_RTL) $(MODELS) $(ROOT)/tests/bank_unit/tb_rules.sv
	@mkdir -p $(@D)
	@echo "bank unit: building the rule bench"
	@cd $(@D) && verilator $(VERILATOR_FLAGS) --top-module tb_rules $(RULE_RTL) $(MODELS) $(CELL_MODELS) \
	  $(ROOT)/tests/bank_unit/tb_rules.sv -o $@ > build.log 2>&1 || { tail -20 build.log; exit 1; }

# the bank against its reference, in every scenario
bank: $(BUILD)/bank$(LANES_P)/tb
	@passed=0; failed=0; \
	for scenario in $(SCENARIOS); do \
	  seeds=1; if [ $$scenario = random ]; then seeds="$(SEEDS)"; fi; \
	  for seed in $$seeds; do \
	    log=$(BUILD)/bank$(LANES_P)/$$scenario.$$seed.log; \
	    echo "bank unit: $$scenario, seed $$seed, $(LANES_P) lanes"; \
	    $< +scenario=$$scenario +seed=$$seed > $$log 2>&1; \
	    if grep -q "^1 passed, 0 failed" $$log; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); grep -m3 -E "Error|error" $$log; fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BUILD)/bank$(LANES_P)/tb: $(BANK_RTL) $(MODELS) $(ROOT)/model/emc_arith_pkg.sv $(ROOT)/tests/bank_unit/tb_bank.sv
	@mkdir -p $(@D)
	@echo "bank unit: building the bank bench with $(LANES_P) lanes"
	@cd $(@D) && verilator $(VERILATOR_FLAGS) -GLANES_P=$(LANES_P) --top-module tb_bank $(BANK_RTL) \
	  $(ROOT)/model/emc_arith_pkg.sv $(MODELS) $(CELL_MODELS) $(ROOT)/tests/bank_unit/tb_bank.sv \
	  -o $@ > build.log 2>&1 || { tail -20 build.log; exit 1; }
