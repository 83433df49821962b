# Synthesis and equivalence rules

# libraries at the slow corner
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_NLDM := $(ASAP7)/lib/NLDM
MACROS := fakeram_256x128 fakeram_32x46 fakeram7_64x256
cell_liberty = $(foreach vt,$(1),$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBERTY := $(foreach macro,$(MACROS),$(ASAP7_NLDM)/$(macro).lib)

# Synthesis maps to RVT and LVT, RVT giving the flops. SLVT is added only
# where timing needs it. The netlists after layout may hold every flavour.
SYNTH_VT ?= RVT LVT
SYNTH_LIBERTY := $(call cell_liberty,$(SYNTH_VT)) $(MACRO_LIBERTY)
SYNTH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(ASAP7)/lef/$(macro).lef)
LAYOUT_LIBERTY := $(call cell_liberty,RVT LVT SLVT) $(MACRO_LIBERTY)

SYNTH_DIR ?= build/synth
.PRECIOUS: $(SYNTH_DIR)/%/synth.v $(SYNTH_DIR)/%/ref/ref.v
EQCHECK_WALL_S ?= 1800

.PHONY: synth

synth: synth-emc_bank synth-emc_top
synth-%: $(SYNTH_DIR)/%/synth.v
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/$*/results.txt | sed 's/^/$*: /'

# netlist of one level
$(SYNTH_DIR)/%/synth.v: tools/synth.tcl $(RTL) constraints/%.func.sdc constraints/%.sdc
	@mkdir -p $(@D)
	@echo "synthesis: $* into $(@D)"
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_LEF="$(SYNTH_LEF)" \
	  gatesyn --run-record $(@D)/synth.run.json tools/synth.tcl $* $(@D) $(RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-042' $(@D)/synth.log || true

# reference for the equivalence check, without the scan outputs that the
# layout rewires
$(SYNTH_DIR)/%/ref/ref.v: $(RTL)
	@mkdir -p $(@D)
	@echo "reference: $*"
	gatesyn ref --top $* $(if $(filter emc_top,$*),--blackbox emc_bank) \
	  $(addprefix --lib ,$(LAYOUT_LIBERTY)) --remove-port scan_out \
	  --findings $(@D)/ref.found -o $@ $(RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

ref-%: $(SYNTH_DIR)/%/ref/ref.v
	@echo "reference: $< written"

# Prove a netlist against the RTL. The job runs in the real folder with its
# inputs one folder below, and only exit 0 passes.
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))
define run_eqcheck
	@echo "eqcheck: $(2) against the RTL of $(1)"
	rm -rf $(SYNTH_DIR)/$(1)/$(3) && mkdir -p $(SYNTH_DIR)/$(1)/$(3)/in
	cp $(SYNTH_DIR)/$(1)/ref/ref.v $(SYNTH_DIR)/$(1)/ref/ref.v.boxes $(SYNTH_DIR)/$(1)/$(3)/in/
	cp -r $(SYNTH_DIR)/$(1)/stages $(SYNTH_DIR)/$(1)/$(3)/in/stages
	tclsh tools/remove_port.tcl $(2) $(SYNTH_DIR)/$(1)/$(3)/in/net.v $(1) scan_out
	sed -e "s|@TOP@|$(1)|g" \
	  -e "s|@LIBS@|$(call yaml_list,$(LAYOUT_LIBERTY))|" \
	  -e "s|@CLOCKS@|$(call yaml_list,core_clk $(if $(filter emc_top,$(1)),ring_clk))|" \
	  -e "s|@RESETS@|$(if $(filter emc_top,$(1)),core_rst_n: 0$(comma) ring_rst_n: 0,rst_n: 0)|" \
	  -e "s|@RESET_CYCLES@|$(if $(filter emc_top,$(1)),16,4)|" \
	  -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(SYNTH_DIR)/$(1)/ref/ref.found && echo dont_care || echo free)|" \
	  -e "s|@CONTROL_RULE@|$(if $(filter emc_top,$(1)),off,on)|" \
	  -e "s|@WALL@|$(EQCHECK_WALL_S)|" tools/eqcheck.yaml.in > $(SYNTH_DIR)/$(1)/$(3)/job.yaml
	cd "$$(realpath $(SYNTH_DIR)/$(1)/$(3))" && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E 'Verdict' run.log || tail -5 run.log; \
	  echo "eqcheck: $(1) exit $$status"; test $$status -eq 0
endef

equiv-synth-%: $(SYNTH_DIR)/%/synth.v $(SYNTH_DIR)/%/ref/ref.v
	$(call run_eqcheck,$*,$(SYNTH_DIR)/$*/synth.v,eq_synth)

equiv-%: $(SYNTH_DIR)/%/ref/ref.v $(SYNTH_DIR)/%/synth.v
	@test -f "$(PLACED_NETLIST_$*)" || { echo "eqcheck: no placed netlist of $* ($(PLACED_NETLIST_$*))"; exit 1; }
	$(call run_eqcheck,$*,$(PLACED_NETLIST_$*),eq_placed)
