# Obidos-EMC

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

# RTL, package first
PACKAGE := rtl/emc_pkg.sv
RTL ?= $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))

LEVELS := emc_bank emc_top
SIGNOFF := signoff run -j 4

.PHONY: all ci signoff $(addprefix signoff-design-,$(LEVELS)) $(addprefix early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS))

all: synth

# synthesis and equivalence
include tools/synth.mk

# layout, model and testbench
-include tools/pnr.mk
-include flow/flow.mk
-include model/murphi/model.mk

# Targets and results of the layout flow that the checks below use. The
# flow's own include may name others.
BANK_PLACE_TARGET ?= emc_bank-place
FLOORPLAN_CHECK_TARGET ?= check-emc_bank
PLACED_DEF_emc_bank ?= build/emc_bank/5_place.def
PLACED_NETLIST_emc_bank ?= build/emc_bank/5_place.v

# Sources and testbench at each level, with mutants. Coverage joins at RTL
# freeze.
DESIGN_CHECKS ?= lock,design,bench,mutants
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

signoff:
	$(MAKE) signoff-emc_bank
	$(MAKE) signoff-emc_top
	$(if $(SIGNOFF_CHECKS),$(MAKE) $(SIGNOFF_CHECKS))

# Every step runs, also after a failure, and the last line counts them.
CI_STEPS := signoff-design-emc_top signoff-design-emc_bank synth \
  $(BANK_PLACE_TARGET) equiv-emc_bank early-emc_bank early-emc_top $(FLOORPLAN_CHECK_TARGET)

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	    tail -25 build/ci/$$step.log; echo "ci: $$step FAILED after $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	echo "ci: failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
