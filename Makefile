# Obidos-EMC

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

# RTL, package first
PACKAGE := rtl/emc_pkg.sv
RTL ?= $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))

LEVELS := emc_bank emc_top
SIGNOFF_JOBS ?= 4
SIGNOFF = signoff run -j $(SIGNOFF_JOBS)

.PHONY: all ci signoff test-arith test-bank-unit
.PHONY: $(addprefix signoff-design-,$(LEVELS)) $(addprefix early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS))

all: synth

# synthesis and equivalence
include tools/synth.mk

# layout, model and testbench
-include tools/pnr.mk
-include flow/flow.mk
-include eco/eco.mk
-include model/murphi/model.mk

# the project's own checks of netlists and layouts
-include tests/gate/gate.mk
-include scripts/checks.mk

# Targets and results of the layout flow that the checks below use. The
# flow's own include may name others.
BANK_PLACE_TARGET ?= emc_bank-place
FLOORPLAN_CHECK_TARGET ?= check-emc_bank
PLACED_DEF_emc_bank ?= build/emc_bank/5_place.def
PLACED_NETLIST_emc_bank ?= build/emc_bank/5_place.v

# Sources and testbench at each level, with mutants, and coverage from RTL
# freeze on
DESIGN_CHECKS ?= lock,design,bench,mutants,coverage
$(addprefix signoff-design-,$(LEVELS)): signoff-design-%:
	$(SIGNOFF) signoff/$*.toml --only $(DESIGN_CHECKS)

# constraints before routing: the bank on its placed layout, the top on its
# synthesized netlist
early-emc_bank:
	@test -f $(PLACED_DEF_emc_bank) || { echo "early: no placed layout of emc_bank ($(PLACED_DEF_emc_bank))"; exit 1; }
	$(SIGNOFF) signoff/emc_bank.toml --early $(PLACED_DEF_emc_bank)

early-emc_top: $(SYNTH_DIR)/emc_top/synth.v
	$(SIGNOFF) signoff/emc_top.toml --early $<

# Whole sign-off of one level after the flow's final target. The project's
# own checks join SIGNOFF_CHECKS from their includes.
FINAL_TARGET_emc_bank ?= final-emc_bank
FINAL_TARGET_emc_top ?= final-emc_top
$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(MAKE) $(FINAL_TARGET_$*)
	$(SIGNOFF) signoff/$*.toml

# The top's supply feed points, written from its grid into a file that its
# sign-off configuration includes and that is committed
power-sources: build/emc_top/3_pdn.odb
	$(PYTHON_EXE) scripts/power_sources.py --def build/emc_top/3_pdn.def --out signoff/emc_top.power.toml
.PHONY: power-sources

# The bank's sign-off runs beside the top's flow, once the bank's views are
# written. The top's sign-off then takes the most cores that memory allows,
# since its DRC is most of its time.
SIGNOFF_TOP_JOBS ?= 12
signoff:
	$(MAKE) final-emc_bank abstract-emc_bank
	$(MAKE) signoff-emc_bank & bank=$$!; \
	  $(MAKE) final-emc_top; top=$$?; \
	  wait $$bank; bank=$$?; \
	  test $$top -eq 0 && test $$bank -eq 0
	signoff run -j $(SIGNOFF_TOP_JOBS) signoff/emc_top.toml
	$(MAKE) final-emc_top_b0
	signoff run -j $(SIGNOFF_TOP_JOBS) signoff/emc_top_b0.toml
	$(if $(SIGNOFF_CHECKS),$(MAKE) $(SIGNOFF_CHECKS))

# short tests of the project's own, each building in its own folder
TEST_DIR ?= build/tests
test-arith:
	BUILD_DIR=$(abspath $(TEST_DIR))/arith bash tests/arith/run.sh

test-bank-unit:
	$(MAKE) --no-print-directory -f tests/bank_unit/Makefile BUILD=$(abspath $(TEST_DIR))/bank_unit

# CI runs three groups side by side: the sign-off checks of sources and
# testbench of each level, and the layout chain with the short tests. The
# cores are shared out by the sign-off command's job count, and the flow's
# tools take 4 threads each. The top's mutants take longest (23 minutes with
# 5 jobs), so the top gets the most. Every step runs, also after a failure,
# and the last line counts them all.
CI_DIR ?= build/ci
CI_GROUPS := top bank flow
CI_STEPS_top := signoff-design-emc_top
CI_STEPS_bank := signoff-design-emc_bank
CI_STEPS_flow := synth $(BANK_PLACE_TARGET) equiv-emc_bank early-emc_bank early-emc_top \
  $(FLOORPLAN_CHECK_TARGET) test-arith test-bank-unit
CI_JOBS_top ?= 7
CI_JOBS_bank ?= 4
CI_JOBS_flow ?= 4
CI_EXPECTED := $(foreach group,$(CI_GROUPS),$(addprefix $(group):,$(CI_STEPS_$(group))))

.PHONY: $(addprefix ci-,$(CI_GROUPS))
$(addprefix ci-,$(CI_GROUPS)): ci-%:
	@mkdir -p $(CI_DIR)
	@for step in $(CI_STEPS_$*); do \
	  echo "ci: $* $$step started"; \
	  start=$$SECONDS; \
	  echo "ci: $$step" >> $(CI_DIR)/$*.log; \
	  if $(MAKE) --no-print-directory SIGNOFF_JOBS=$(CI_JOBS_$*) $$step >> $(CI_DIR)/$*.log 2>&1; then \
	    echo "$*:$$step passed $$((SECONDS - start))" >> $(CI_DIR)/$*.steps; \
	    echo "ci: $* $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    echo "$*:$$step failed $$((SECONDS - start))" >> $(CI_DIR)/$*.steps; \
	    tail -n 25 $(CI_DIR)/$*.log | sed 's/^/ci: $*   /'; \
	    echo "ci: $* $$step FAILED after $$((SECONDS - start)) s, log in $(CI_DIR)/$*.log"; \
	  fi; \
	done

# A step with no result, from a group that was cut short, counts as failed.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@start=$$SECONDS; \
	for group in $(CI_GROUPS); do \
	  $(MAKE) --no-print-directory ci-$$group & \
	done; \
	wait; \
	passed=0; failed=0; failures=""; \
	for item in $(CI_EXPECTED); do \
	  if cat $(CI_DIR)/*.steps 2> /dev/null | grep -q "^$$item passed "; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$item"; \
	    cat $(CI_DIR)/*.steps 2> /dev/null | grep -q "^$$item failed " || echo "ci: $$item left no result"; \
	  fi; \
	done; \
	echo "ci: the groups took $$((SECONDS - start)) s"; \
	echo "ci: failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	test $$failed -eq 0
