# Layout flow

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef pnr_run
include $(FLOW_ROOT)/tools/pnr.mk
endif

export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
SYNTH_DIR ?= build/synth
NETLIST_emc_bank ?= $(SYNTH_DIR)/emc_bank/synth.v
NETLIST_emc_top ?= $(SYNTH_DIR)/emc_top/synth.v
SDC_emc_bank ?= constraints/emc_bank.sdc
SDC_emc_top ?= constraints/emc_top.sdc
PYTHON_EXE ?= python3
OPENROAD ?= openroad

FLOW_BLOCKS := emc_bank emc_top
FLOW_LIBRARY := $(sort $(wildcard $(FLOW_ROOT)/flow/lib/*.tcl))
# relative names, so that a build folder can move between checkouts
FLOW_LIBRARY_FILES := $(patsubst $(FLOW_ROOT)/%,%,$(FLOW_LIBRARY))

# What the checks and the equivalence proof read: the bank through global
# placement, its DEF and its netlist
BANK_PLACE_TARGET := global-emc_bank
FLOORPLAN_CHECK_TARGET := check-floorplan
PLACED_DEF_emc_bank := $(BUILD)/emc_bank/4_global.def
PLACED_NETLIST_emc_bank := $(BUILD)/emc_bank/4_global.v

# The bank's abstract views are inputs of the top's first stage
BANK_ABSTRACT := $(BUILD)/emc_bank/abstract
SETUP_INPUTS_emc_top := $(BANK_ABSTRACT)/emc_bank.lef $(BANK_ABSTRACT)/emc_bank_ss.lib $(BANK_ABSTRACT)/emc_bank_ff.lib

# Sign-off of the top also reads a typical view of the bank
BANK_VIEWS := $(SETUP_INPUTS_emc_top) $(BANK_ABSTRACT)/emc_bank_tt.lib

# Stage table: name, previous stage, script. Each level goes on through its
# clock tree and routing to the final layout, which writes final.def,
# final.v and final.spef. Each level repairs its routed layout on extracted
# wires before the final stage.
FLOW_STAGES := \
  1_setup:-:setup \
  2_floorplan:1_setup:floorplan \
  3_pdn:2_floorplan:pdn \
  4_global:3_pdn:place \
  5_place:4_global:repair \
  6_cts:5_place:cts \
  7_route:6_cts:route \
  8_final:7_route:final
FLOW_STAGES_emc_bank := $(filter-out 8_final:%,$(FLOW_STAGES)) 7_eco:7_route:eco 8_final:7_eco:final
FLOW_STAGES_emc_top := $(FLOW_STAGES_emc_bank)

# Further inputs of single stages: the router's hooks of the top's routed
# stages
STAGE_FILES_emc_top_7_eco := $(PNR_ROUTE_HOOKS)
STAGE_FILES_emc_top_8_final := $(PNR_ROUTE_HOOKS)

.PHONY: FORCE
FORCE:

# A stage runs again when the sum of its inputs' content changes, not their
# dates. Its sum holds the previous stage's sum, so a change runs on down.
define stage_rules
$(BUILD)/$(1)/$(2).sum: FORCE $(if $(filter -,$(3)),$(NETLIST_$(1)) $(SETUP_INPUTS_$(1)),| $(BUILD)/$(1)/$(3).odb)
	@mkdir -p $$(@D)/logs
	@{ $(if $(filter -,$(3)),sha256sum $(NETLIST_$(1)) $(SETUP_INPUTS_$(1));,cat $(BUILD)/$(1)/$(3).sum;) \
	  sha256sum flow/$(1)/$(4).tcl flow/$(1)/settings.tcl $(FLOW_LIBRARY_FILES) tools/pnr.mk $(SDC_$(1)) $(wildcard constraints/$(1)*.sdc) $(STAGE_FILES_$(1)_$(2)); \
	  echo $(NETLIST_$(1)) $(SDC_$(1)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) $(2) has new inputs"; fi

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@echo "flow: $(1) $(2) running, log in $(BUILD)/$(1)/logs/$(2).log"
	@rm -f $$@
	@FLOW_BUILD=$(BUILD)/$(1) FLOW_NETLIST=$(NETLIST_$(1)) FLOW_SDC=$(SDC_$(1)) \
	  $$(call pnr_run,flow/$(1)/$(4).tcl,$(BUILD)/$(1)/logs/$(2).log) > /dev/null 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; echo "flow: FAIL $(1) $(2)"; exit 1; }
	@$$(call pnr_log_check,$(BUILD)/$(1)/logs/$(2).log)
	@test -f $$@ || { echo "flow: FAIL $(1) $(2) wrote no database"; exit 1; }
	@grep -E '^(stage|setup|floorplan|macro|pins|taps|grid|scan|clock|timing|route|view):' $(BUILD)/$(1)/logs/$(2).log || true
	@echo "flow: $(1) $(2) done"

$(word 2,$(subst _, ,$(2)))-$(1): $(BUILD)/$(1)/$(2).odb
.PHONY: $(word 2,$(subst _, ,$(2)))-$(1)
endef

$(foreach block,$(FLOW_BLOCKS),$(foreach stage,$(FLOW_STAGES_$(block)),$(eval $(call stage_rules,$(block),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage)))))))

# Bank abstract for the top from the routed layout: the LEF, and a timing
# view for each corner, each written in a session of its own without the
# driving cells

$(BANK_ABSTRACT)/emc_bank.sdc: $(SDC_emc_bank)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

define bank_view
	@mkdir -p $(BANK_ABSTRACT)
	@echo "flow: emc_bank view $(notdir $@)"
	@FLOW_BUILD=$(BUILD)/emc_bank FLOW_NETLIST=$(NETLIST_emc_bank) FLOW_SDC=$(BANK_ABSTRACT)/emc_bank.sdc \
	  FLOW_VIEW=$(notdir $@) $(call pnr_run,flow/emc_bank/abstract.tcl,$(BUILD)/emc_bank/logs/9_$(notdir $@).log) \
	  > /dev/null 2>&1 || { tail -n 30 $(BUILD)/emc_bank/logs/9_$(notdir $@).log; echo "flow: FAIL view $(notdir $@)"; exit 1; }
	@$(call pnr_log_check,$(BUILD)/emc_bank/logs/9_$(notdir $@).log)
	@test -f $@ || { echo "flow: FAIL no view $(notdir $@)"; exit 1; }
endef

$(BANK_ABSTRACT)/emc_bank.lef: $(BUILD)/emc_bank/8_final.odb flow/emc_bank/abstract.tcl $(BANK_ABSTRACT)/emc_bank.sdc
	$(bank_view)

$(BANK_ABSTRACT)/emc_bank_%.lib: $(BUILD)/emc_bank/8_final.odb flow/emc_bank/abstract.tcl $(BANK_ABSTRACT)/emc_bank.sdc
	$(bank_view)

abstract-emc_bank: $(BANK_VIEWS)
.PHONY: abstract-emc_bank

# Trial global route of the placed bank: overflow and slack on routed wires
$(BUILD)/emc_bank/reports/5_place.congestion.rpt: $(BUILD)/emc_bank/5_place.odb flow/emc_bank/route_trial.tcl
	@echo "flow: emc_bank trial route, log in $(BUILD)/emc_bank/logs/5_route_trial.log"
	@rm -f $@
	@FLOW_BUILD=$(BUILD)/emc_bank FLOW_NETLIST=$(NETLIST_emc_bank) FLOW_SDC=$(SDC_emc_bank) \
	  $(call pnr_run,flow/emc_bank/route_trial.tcl,$(BUILD)/emc_bank/logs/5_route_trial.log) > /dev/null 2>&1 \
	  || { tail -n 30 $(BUILD)/emc_bank/logs/5_route_trial.log; echo "flow: FAIL emc_bank trial route"; exit 1; }
	@$(call pnr_log_check,$(BUILD)/emc_bank/logs/5_route_trial.log)
	@test -f $@ || { echo "flow: FAIL emc_bank trial route wrote no congestion report"; exit 1; }
	@grep '^route:' $(BUILD)/emc_bank/logs/5_route_trial.log

route-trial-emc_bank: $(BUILD)/emc_bank/reports/5_place.congestion.rpt
.PHONY: route-trial-emc_bank

# GDS of each level: the final DEF with the kit's cells, and the layouts of
# the blocks that it places. The kit's macros have no layout and stay empty.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
GDS_TECH := $(KIT_DIR)/KLayout/asap7.lyt
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_32x46 fakeram7_64x256,$(KIT_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fakeram*
GDS_LEFS_emc_top := $(BANK_ABSTRACT)/emc_bank.lef
GDS_EXTRA_emc_top := $(BUILD)/emc_bank/final.gds

define gds_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/8_final.odb scripts/write_gds.py $(GDS_LEFS_$(1)) $(GDS_EXTRA_$(1))
	@echo "flow: $(1) GDS, log in $(BUILD)/$(1)/logs/8_gds.log"
	@rm -f $$@
	@$(PYTHON_EXE) scripts/write_gds.py --def $(BUILD)/$(1)/final.def --top $(1) --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS) $(GDS_LEFS_$(1))) $(addprefix --gds ,$(GDS_CELLS) $(GDS_EXTRA_$(1))) \
	  --empty '$(GDS_EMPTY)' --out $$@ > $(BUILD)/$(1)/logs/8_gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/8_gds.log; echo "flow: FAIL $(1) GDS"; exit 1; }
	@grep '^gds:' $(BUILD)/$(1)/logs/8_gds.log

final-$(1): $(BUILD)/$(1)/final.gds
endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call gds_rules,$(block))))

# The top's final target also writes the bank's typical view, which its
# sign-off reads and its layout does not
final-emc_top: $(BANK_ABSTRACT)/emc_bank_tt.lib

# Pictures of each level, placed and routed
define picture
	@echo "flow: picture of $*"
	@QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD)/$* FLOW_DEF=$(1) FLOW_IMAGE=$@ FLOW_BLOCK=$* \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/logs/picture.log; exit 1; }
	@test -f $@ || { echo "flow: FAIL no picture of $*"; exit 1; }
endef

doc/%_placed.png: $(BUILD)/%/5_place.odb scripts/layout_picture.tcl
	$(call picture,$(BUILD)/$*/5_place.def)

doc/%_routed.png: $(BUILD)/%/8_final.odb scripts/layout_picture.tcl
	$(call picture,$(BUILD)/$*/final.def)

pictures: doc/emc_bank_placed.png doc/emc_top_placed.png doc/emc_bank_routed.png doc/emc_top_routed.png
.PHONY: pictures

# Floorplan and scan targets: the bank at the stage that CI reaches, each
# level at its last stage
check-floorplan: $(BUILD)/emc_bank/4_global.odb
	@FLOW_BUILD=$(BUILD)/emc_bank FLOW_BLOCK=emc_bank FLOW_DEF=$(BUILD)/emc_bank/4_global.def \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-%: $(BUILD)/%/5_place.odb
	@FLOW_BUILD=$(BUILD)/$* FLOW_BLOCK=$* FLOW_DEF=$(BUILD)/$*/5_place.def \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
.PHONY: check-floorplan
