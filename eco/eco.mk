# B0 revision of the top, an ECO on the routed A0 top

B0_BUILD := $(BUILD)/emc_top_b0
B0_START := $(BUILD)/emc_top/8_final.odb
SDC_emc_top_b0 := eco/constraints/emc_top.sdc
PNR_ECO_HOOKS ?= tools/eco_hooks.tcl
B0_INPUTS := $(PNR_ECO_HOOKS) eco/emc_top_b0.tcl $(wildcard eco/constraints/*.sdc) flow/emc_top/settings.tcl flow/emc_top/final.tcl \
  $(FLOW_LIBRARY_FILES) tools/pnr.mk $(PNR_ROUTE_HOOKS) $(SDC_emc_top)

# Run a stage of B0 in its build folder: $(call b0_stage,SCRIPT,STAGE)
define b0_stage
	@mkdir -p $(B0_BUILD)/logs
	@echo "flow: emc_top_b0 $(2) running, log in $(B0_BUILD)/logs/$(2).log"
	@rm -f $@
	@FLOW_BUILD=$(B0_BUILD) FLOW_NETLIST=$(NETLIST_emc_top) FLOW_SDC=$(SDC_emc_top_b0) \
	  FLOW_START=$(B0_START) FLOW_START_SDC=$(SDC_emc_top) FLOW_ECO_HOOKS=$(PNR_ECO_HOOKS) \
	  $(call pnr_run,$(1),$(B0_BUILD)/logs/$(2).log) > /dev/null 2>&1 \
	  || { tail -n 30 $(B0_BUILD)/logs/$(2).log; echo "flow: FAIL emc_top_b0 $(2)"; exit 1; }
	@$(call pnr_log_check,$(B0_BUILD)/logs/$(2).log)
	@test -f $@ || { echo "flow: FAIL emc_top_b0 $(2) wrote no database"; exit 1; }
	@grep -E '^(stage|pins|timing|route|eco):' $(B0_BUILD)/logs/$(2).log || true
	@echo "flow: emc_top_b0 $(2) done"
endef

# The ECO itself: pins, repair and routing on the A0 database
$(B0_BUILD)/7_eco.odb: PNR_THREADS = 4
$(B0_BUILD)/7_eco.odb: $(B0_START) $(B0_INPUTS)
	$(call b0_stage,eco/emc_top_b0.tcl,7_eco)

# The final layout, by the A0 top's own final stage
$(B0_BUILD)/8_final.odb: PNR_THREADS = 4
$(B0_BUILD)/8_final.odb: $(B0_BUILD)/7_eco.odb
	$(call b0_stage,flow/emc_top/final.tcl,8_final)

# Cells touched against A0, which fails the build beyond the rules of the ECO
$(B0_BUILD)/reports/touched.rpt: $(B0_BUILD)/8_final.odb eco/touched_cells.py
	@rm -f $@
	@$(PYTHON_EXE) eco/touched_cells.py --before $(BUILD)/emc_top/final.def --after $(B0_BUILD)/final.def \
	  --clock core_clk --clock ring_clk --limit 10 --report $@.part > $(B0_BUILD)/logs/touched.log 2>&1 \
	  || { cat $(B0_BUILD)/logs/touched.log; echo "flow: FAIL emc_top_b0 touched cells"; exit 1; }
	@grep '^touched:' $(B0_BUILD)/logs/touched.log
	@mv $@.part $@

$(B0_BUILD)/final.gds: $(B0_BUILD)/8_final.odb scripts/write_gds.py $(GDS_LEFS_emc_top) $(GDS_EXTRA_emc_top)
	@echo "flow: emc_top_b0 GDS, log in $(B0_BUILD)/logs/8_gds.log"
	@rm -f $@
	@$(PYTHON_EXE) scripts/write_gds.py --def $(B0_BUILD)/final.def --top emc_top --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS) $(GDS_LEFS_emc_top)) $(addprefix --gds ,$(GDS_CELLS) $(GDS_EXTRA_emc_top)) \
	  --empty '$(GDS_EMPTY)' --out $@ > $(B0_BUILD)/logs/8_gds.log 2>&1 \
	  || { tail -n 20 $(B0_BUILD)/logs/8_gds.log; echo "flow: FAIL emc_top_b0 GDS"; exit 1; }
	@grep '^gds:' $(B0_BUILD)/logs/8_gds.log

eco-emc_top_b0: $(B0_BUILD)/7_eco.odb
final-emc_top_b0: $(B0_BUILD)/final.gds $(B0_BUILD)/reports/touched.rpt $(BANK_ABSTRACT)/emc_bank_tt.lib
.PHONY: eco-emc_top_b0 final-emc_top_b0
