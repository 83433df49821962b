# Target checks of the layout

ifndef pnr_run
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../tools/pnr.mk)
endif

export FLOW_HOME ?= /opt/orfs/flow
CHECK_DIR ?= build/checks
CHECK_THREADS ?= 2

# Final layouts and sign-off's parasitics of each level. A layout is a DEF
# or the router's own database. Wires can also be estimated from the
# placement, with the word placement in place of a file.
CHECK_DB_emc_bank ?= build/emc_bank/final.def
CHECK_DB_emc_top ?= build/emc_top/final.def
CHECK_SIGNOFF_DIR ?= build/signoff
CLOCK_PARASITICS_emc_bank ?= $(CHECK_SIGNOFF_DIR)/emc_bank/parasitics/SS.spef
CLOCK_PARASITICS_emc_top ?= $(CHECK_SIGNOFF_DIR)/emc_top/parasitics/SS.spef

# Flat timing reads sign-off's layout netlists and parasitics. With
# FLAT_SOURCE=estimate it reads the netlists beside the layouts above and
# wires estimated from their placement, for work before routing.
FLAT_SOURCE ?= signoff
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss ff
FLAT_CLOCKS ?= propagated
ifeq ($(FLAT_SOURCE),estimate)
FLAT_NETLIST_emc_top ?= $(basename $(CHECK_DB_emc_top)).v
FLAT_NETLIST_emc_bank ?= $(basename $(CHECK_DB_emc_bank)).v
$(foreach level,emc_top emc_bank,$(foreach corner,ss ff,$(eval FLAT_SPEF_$(level)_$(corner) ?= $(CHECK_DIR)/estimate/$(level).spef)))
else
FLAT_NETLIST_emc_top ?= $(CHECK_SIGNOFF_DIR)/emc_top/layout/final.v
FLAT_NETLIST_emc_bank ?= $(CHECK_SIGNOFF_DIR)/emc_bank/layout/final.v
FLAT_SPEF_emc_top_ss ?= $(CHECK_SIGNOFF_DIR)/emc_top/parasitics/SS.spef
FLAT_SPEF_emc_top_ff ?= $(CHECK_SIGNOFF_DIR)/emc_top/parasitics/FF.spef
FLAT_SPEF_emc_bank_ss ?= $(CHECK_SIGNOFF_DIR)/emc_bank/parasitics/SS.spef
FLAT_SPEF_emc_bank_ff ?= $(CHECK_SIGNOFF_DIR)/emc_bank/parasitics/FF.spef
endif

# Limits
CLOCK_INSERTION_LIMIT ?= 595
CLOCK_SKEW_LIMIT ?= 100
SLVT_LIMIT ?= 28
UTILIZATION_TARGET ?= 52
UTILIZATION_TOLERANCE ?= 3

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: check-clock check-slvt check-utilization flat-timing flat-estimate $(FLAT_SESSIONS)
SIGNOFF_CHECKS += check-clock check-slvt check-utilization flat-timing
check-clock check-slvt check-utilization flat-estimate $(FLAT_SESSIONS): PNR_THREADS = $(CHECK_THREADS)

# Run one check script in the router: $(call check_run,SCRIPT,NAME,LOG,SETTINGS).
# Only the script's own lines are shown. A session that ends without its
# verdict, or whose log holds a fault of the router's, fails.
define check_run
	@mkdir -p $(CHECK_DIR)/logs
	@set -o pipefail; $(4) CHECK_DIR=$(CHECK_DIR) $(call pnr_run,$(1),$(3)) 2>&1 \
	  | grep --line-buffered -E '^($(2)|check):' \
	  || { grep -q '^check: $(2) FAIL' $(3) || { tail -n 20 $(3); \
	       echo "check: $(2) FAIL the session ended without a verdict, log in $(3)"; }; exit 1; }
	@if grep -E '$(PNR_LOG_FAULTS)' $(3); then echo "check: $(2) FAIL $(3) holds the messages above"; exit 1; fi
endef

check_build = FLOW_BUILD=$(patsubst %/,%,$(dir $(CHECK_DB_$(1)))) CHECK_LEVEL=$(1) CHECK_DB=$(CHECK_DB_$(1))

# Insertion and skew over both levels. The bank runs first, and the top's
# run adds the bank's arrivals to its own.
clock_settings = $(call check_build,$(1)) CHECK_PARASITICS=$(CLOCK_PARASITICS_$(1)) \
  CHECK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CHECK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)

check-clock:
	@rm -f $(CHECK_DIR)/clock_emc_bank.tcl
	$(call check_run,scripts/clock_budget.tcl,clock,$(CHECK_DIR)/logs/clock_emc_bank.log,$(call clock_settings,emc_bank))
	$(call check_run,scripts/clock_budget.tcl,clock,$(CHECK_DIR)/logs/clock_emc_top.log,$(call clock_settings,emc_top))

# SLVT share of all cells, eight banks and the top's own cells. The bank
# runs first, and the top's run adds its counts.
slvt_settings = $(call check_build,$(1)) CHECK_SLVT_LIMIT=$(SLVT_LIMIT)

check-slvt:
	@rm -f $(CHECK_DIR)/slvt_emc_bank.tcl
	$(call check_run,scripts/slvt_share.tcl,slvt,$(CHECK_DIR)/logs/slvt_emc_bank.log,$(call slvt_settings,emc_bank))
	$(call check_run,scripts/slvt_share.tcl,slvt,$(CHECK_DIR)/logs/slvt_emc_top.log,$(call slvt_settings,emc_top))

# Utilization of the bank's final layout, with the target and tolerance of
# the floorplan check
utilization_settings = $(call check_build,emc_bank) CHECK_UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
  CHECK_UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE)

check-utilization:
	$(call check_run,scripts/utilization.tcl,utilization,$(CHECK_DIR)/logs/utilization.log,$(utilization_settings))

# Flat timing, one session for each mode and corner, one at a time for
# their memory. Every session runs, also after a failure.
flat_settings = FLOW_BUILD=$(patsubst %/,%,$(dir $(FLAT_NETLIST_emc_top))) CHECK_MODE=$(1) CHECK_CORNER=$(2) \
  CHECK_CLOCKS=$(FLAT_CLOCKS) CHECK_NETLIST_emc_top=$(FLAT_NETLIST_emc_top) CHECK_NETLIST_emc_bank=$(FLAT_NETLIST_emc_bank) \
  CHECK_SPEF_emc_top=$(FLAT_SPEF_emc_top_$(2)) CHECK_SPEF_emc_bank=$(FLAT_SPEF_emc_bank_$(2))

$(FLAT_SESSIONS): flat-timing-%:
	$(call check_run,scripts/flat_timing.tcl,flat-timing,$(CHECK_DIR)/logs/flat_$*.log,$(call flat_settings,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))))

flat-timing: $(if $(filter estimate,$(FLAT_SOURCE)),flat-estimate)
	@failed=""; \
	for session in $(FLAT_SESSIONS); do \
	  $(MAKE) --no-print-directory $$session || failed="$$failed $${session#flat-timing-}"; \
	done; \
	if [ -n "$$failed" ]; then echo "check: flat-timing FAIL in$$failed"; exit 1; fi; \
	echo "check: flat-timing PASS"

# Wires of both levels estimated from their placement
estimate_settings = $(call check_build,$(1)) CHECK_SPEF=$(CHECK_DIR)/estimate/$(1).spef

flat-estimate:
	$(call check_run,scripts/wire_estimate.tcl,flat-timing,$(CHECK_DIR)/logs/estimate_emc_bank.log,$(call estimate_settings,emc_bank))
	$(call check_run,scripts/wire_estimate.tcl,flat-timing,$(CHECK_DIR)/logs/estimate_emc_top.log,$(call estimate_settings,emc_top))
