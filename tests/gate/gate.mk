# Gate-level checks of the netlists

GATE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ifndef sim_gate
include $(GATE_ROOT)/tools/sim.mk
endif

export FLOW_HOME ?= /opt/orfs/flow
GATE_DIR ?= build/gate
GATE_PYTHON ?= python3
GATE_NETLIST_emc_bank ?= build/emc_bank/final.v
GATE_NETLIST_emc_top ?= build/emc_top/final.v

# the top reads the bank's netlist under it
gate_netlists = $(strip $(GATE_NETLIST_$(1)) $(if $(filter emc_top,$(1)),$(GATE_NETLIST_emc_bank)))

# Kit cell models are read in place. The kit has RVT models only, so the
# LVT and SLVT cells get renamed copies here. dff.v is left out because it
# replaces the kit's flops with two-state ones.
GATE_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_KIT_FILES = $(filter-out %/dff.v,$(sort $(wildcard $(GATE_KIT_CELLS)/*.v)))
GATE_SRAM_MODELS := $(sort $(wildcard tb/models/*.v))
GATE_CELLS := $(GATE_DIR)/cells/cells.f

.PHONY: scan-shift-emc_bank scan-shift-emc_top xcheck-emc_bank xcheck-emc_top
.PHONY: scan-shift-selftest xcheck-selftest gate-selftest
SIGNOFF_CHECKS += scan-shift-emc_bank scan-shift-emc_top xcheck-emc_bank xcheck-emc_top

$(GATE_CELLS): tests/gate/gate.mk $(GATE_SRAM_MODELS)
	@test -n "$(GATE_KIT_FILES)" || { echo "gate: no cell models in $(GATE_KIT_CELLS)"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@for file in $(GATE_KIT_FILES); do \
	  echo $$file >> $@.new; \
	  for flavour in L SL; do \
	    copy=$(@D)/$$(basename $$file .v)_$$flavour.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@printf '%s\n' $(GATE_SRAM_MODELS) >> $@.new
	@mv $@.new $@
	@echo "gate: $$(wc -l < $@) cell and SRAM model files listed in $@"

# Fail on a missing netlist: $(call gate_need,FILES)
gate_need = for file in $(1); do test -f $$file || { echo "gate: FAIL no netlist $$file"; exit 1; }; done

# chain counts of the package
GATE_CHAINS_emc_bank := $(shell sed -n 's/.*BANK_CHAINS *= *\([0-9]*\);.*/\1/p' rtl/emc_pkg.sv)
GATE_CHAINS_emc_top := $(shell sed -n 's/.*TOP_CHAINS *= *\([0-9]*\);.*/\1/p' rtl/emc_pkg.sv)

# Trace the chains of a level: $(call gate_chains,LEVEL,FOLDER,NETLISTS)
gate_chains = $(GATE_PYTHON) tests/gate/netlist.py chains --top $(1) $(addprefix --netlist ,$(3)) \
  --expect $(or $(GATE_CHAINS_$(1)),0) \
  --models $$(cat $(GATE_CELLS)) --chains $(2)/chains.svh --ports $(2)/ports.svh --listing $(2)/chains.txt \
  2>&1 | tee $(2)/chains.log; test $${PIPESTATUS[0]} -eq 0

# Write the port include alone: $(call gate_ports,LEVEL,FOLDER,NETLIST)
gate_ports = $(GATE_PYTHON) tests/gate/netlist.py ports --top $(1) --netlist $(3) --ports $(2)/ports.svh

# Simulate a testbench with the netlists and keep the log. The exit status
# is the simulator's, and a PASS line must be in the log.
# $(call gate_simulate,TESTBENCH,FOLDER,NETLISTS,PREFIX)
gate_simulate = printf '%s\n' tests/gate/$(1).sv $(3) $$(cat $(GATE_CELLS)) > $(2)/files.f; \
  start=$$SECONDS; \
  $(call sim_gate,$(1),$(2)) 2>&1 | tee $(2)/sim.log | grep --line-buffered '^$(4):'; \
  status=$${PIPESTATUS[0]}; \
  echo "$(4): simulation exit $$status after $$((SECONDS - start)) s, log in $(2)/sim.log"; \
  if [ $$status -ne 0 ] || ! grep -q '^$(4): PASS' $(2)/sim.log; then \
    grep -iE 'error|fatal' $(2)/sim.log | grep -v '^$(4):' | head -10; \
    echo "$(4): FAIL"; exit 1; \
  fi

# Shift a pattern through every chain of a level
define gate_scan
	@$(call gate_need,$(2))
	@rm -rf $(1) && mkdir -p $(1)
	@echo "scan: tracing the chains of $(3) in $(2)"
	@$(call gate_chains,$(3),$(1),$(2))
	@echo "scan: shifting every chain in the simulator"
	@$(call gate_simulate,scan_shift_tb,$(1),$(2),scan)
endef

scan-shift-emc_bank scan-shift-emc_top: scan-shift-%: $(GATE_CELLS)
	$(call gate_scan,$(GATE_DIR)/$*/scan,$(call gate_netlists,$*),$*)

# Reset from an unknown state and look for x on the control outputs
define gate_xcheck
	@$(call gate_need,$(2))
	@rm -rf $(1) && mkdir -p $(1)
	@$(call gate_ports,$(3),$(1),$(firstword $(2)))
	@echo "xcheck: resetting $(3) from an unknown state in the simulator"
	@$(call gate_simulate,xcheck_$(3)_tb,$(1),$(2),xcheck)
endef

xcheck-emc_bank xcheck-emc_top: xcheck-%: $(GATE_CELLS)
	$(call gate_xcheck,$(GATE_DIR)/$*/xcheck,$(call gate_netlists,$*),$*)

# Negative tests on copies of the netlists. Each broken copy must fail its
# check, and for the reason that was built into it.
GATE_SELFTEST_DIR := $(GATE_DIR)/selftest

# Run a check that must fail: $(call gate_must_fail,TARGET,FOLDER,SETTINGS)
define gate_must_fail
	@if $(MAKE) --no-print-directory $(1) GATE_DIR=$(2) GATE_CELLS=$(GATE_CELLS) $(3) > $(2)/make.log 2>&1; then \
	  echo "selftest: FAIL $(1) passed on the broken netlist in $(2)"; exit 1; fi
endef

# Show the lines that name the fault and require one of them: $(call gate_expect,FOLDER,SHOWN,REQUIRED)
define gate_expect
	@grep -E '$(2)' $(1)/make.log | head -8
	@grep -qE '$(3)' $(1)/make.log || { echo "selftest: FAIL no line matches '$(3)' in $(1)/make.log"; exit 1; }
endef

scan-shift-selftest: $(GATE_CELLS)
	@$(call gate_need,$(GATE_NETLIST_emc_bank) $(GATE_NETLIST_emc_top))
	@rm -rf $(GATE_SELFTEST_DIR)/scan && mkdir -p $(GATE_SELFTEST_DIR)/scan/bank $(GATE_SELFTEST_DIR)/scan/top
	@echo "selftest: tracing the intact netlists"
	@$(call gate_chains,emc_bank,$(GATE_SELFTEST_DIR)/scan/bank,$(GATE_NETLIST_emc_bank)) > /dev/null
	@$(call gate_chains,emc_top,$(GATE_SELFTEST_DIR)/scan/top,$(call gate_netlists,emc_top)) > /dev/null

	@echo "selftest: bank, scan input of a flop in the middle of chain 1 cut"
	@mkdir -p $(GATE_SELFTEST_DIR)/scan/cut
	@$(GATE_PYTHON) tests/gate/netlist.py break-scan --netlist $(GATE_NETLIST_emc_bank) \
	  --listing $(GATE_SELFTEST_DIR)/scan/bank/chains.txt --chain 1 --pin SI --output $(GATE_SELFTEST_DIR)/scan/cut/emc_bank.v
	$(call gate_must_fail,scan-shift-emc_bank,$(GATE_SELFTEST_DIR)/scan/cut,GATE_NETLIST_emc_bank=$(GATE_SELFTEST_DIR)/scan/cut/emc_bank.v)
	$(call gate_expect,$(GATE_SELFTEST_DIR)/scan/cut,^chains: (chain 1|FAIL),^chains: chain 1 FAIL broken)

	@echo "selftest: bank, scan enable of a flop in the middle of chain 2 tied to 0"
	@mkdir -p $(GATE_SELFTEST_DIR)/scan/enable
	@$(GATE_PYTHON) tests/gate/netlist.py break-scan --netlist $(GATE_NETLIST_emc_bank) \
	  --listing $(GATE_SELFTEST_DIR)/scan/bank/chains.txt --chain 2 --pin SE --net "1'b0" \
	  --output $(GATE_SELFTEST_DIR)/scan/enable/emc_bank.v
	$(call gate_must_fail,scan-shift-emc_bank,$(GATE_SELFTEST_DIR)/scan/enable,GATE_NETLIST_emc_bank=$(GATE_SELFTEST_DIR)/scan/enable/emc_bank.v)
	$(call gate_expect,$(GATE_SELFTEST_DIR)/scan/enable,^scan: chain . length|ERROR,^scan: chain 2 .*FAIL)
	@! grep -qE '^scan: chain [013] .*FAIL' $(GATE_SELFTEST_DIR)/scan/enable/make.log \
	  || { echo "selftest: FAIL a chain other than chain 2 failed"; exit 1; }

	@echo "selftest: top, scan enable of a flop in the middle of the ring_clk chain 5 tied to 0"
	@mkdir -p $(GATE_SELFTEST_DIR)/scan/ring
	@$(GATE_PYTHON) tests/gate/netlist.py break-scan --netlist $(GATE_NETLIST_emc_top) \
	  --listing $(GATE_SELFTEST_DIR)/scan/top/chains.txt --chain 5 --pin SE --net "1'b0" \
	  --output $(GATE_SELFTEST_DIR)/scan/ring/emc_top.v
	$(call gate_must_fail,scan-shift-emc_top,$(GATE_SELFTEST_DIR)/scan/ring,GATE_NETLIST_emc_top=$(GATE_SELFTEST_DIR)/scan/ring/emc_top.v)
	$(call gate_expect,$(GATE_SELFTEST_DIR)/scan/ring,^scan: chain . length|ERROR,^scan: chain 5 .*FAIL)
	@! grep -qE '^scan: chain [0-4] .*FAIL' $(GATE_SELFTEST_DIR)/scan/ring/make.log \
	  || { echo "selftest: FAIL a chain other than chain 5 failed"; exit 1; }
	@echo "selftest: PASS the three broken netlists failed the scan check"

xcheck-selftest: $(GATE_CELLS)
	@$(call gate_need,$(GATE_NETLIST_emc_bank) $(GATE_NETLIST_emc_top))
	@rm -rf $(GATE_SELFTEST_DIR)/xcheck && mkdir -p $(GATE_SELFTEST_DIR)/xcheck/bank $(GATE_SELFTEST_DIR)/xcheck/top

	@echo "selftest: bank, data input of the flop behind rsp_valid cut"
	@$(GATE_PYTHON) tests/gate/netlist.py break-reset --top emc_bank --netlist $(GATE_NETLIST_emc_bank) \
	  --models $$(cat $(GATE_CELLS)) --port rsp_valid --output $(GATE_SELFTEST_DIR)/xcheck/bank/emc_bank.v
	$(call gate_must_fail,xcheck-emc_bank,$(GATE_SELFTEST_DIR)/xcheck/bank,GATE_NETLIST_emc_bank=$(GATE_SELFTEST_DIR)/xcheck/bank/emc_bank.v)
	$(call gate_expect,$(GATE_SELFTEST_DIR)/xcheck/bank,^xcheck: rsp_valid|ERROR,^xcheck: rsp_valid is x at core_clk edge 2$$)

	@echo "selftest: top, data input of the ring_out_valid register cut"
	@$(GATE_PYTHON) tests/gate/netlist.py break-reset --top emc_top --netlist $(GATE_NETLIST_emc_top) \
	  --models $$(cat $(GATE_CELLS)) --port ring_out_valid --flop ring_out_valid_q --output $(GATE_SELFTEST_DIR)/xcheck/top/emc_top.v
	$(call gate_must_fail,xcheck-emc_top,$(GATE_SELFTEST_DIR)/xcheck/top,GATE_NETLIST_emc_top=$(GATE_SELFTEST_DIR)/xcheck/top/emc_top.v)
	$(call gate_expect,$(GATE_SELFTEST_DIR)/xcheck/top,^xcheck: ring_out_valid is|ERROR,^xcheck: ring_out_valid is x at ring_clk edge)
	@echo "selftest: PASS the two netlists without a reset failed the X check"

gate-selftest: scan-shift-selftest xcheck-selftest
