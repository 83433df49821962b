# Router command lines

PNR_THREADS ?= 4
PNR_TOOL ?= laypnr

# Options of the tree builder that OpenROAD's command lacks, handed to the
# clock tree scripts in FLOW_CLOCK_TREE_OPTIONS. The tree may copy and size
# the clock gates, which the bank needs to keep its insertion in budget.
PNR_CLOCK_TREE_OPTIONS ?= -clone_clock_gates

# Procedures of the top's routed stages that read the router's own wiring
# check, handed over in FLOW_ROUTE_HOOKS
PNR_ROUTE_HOOKS ?= tools/route_hooks.tcl

# Run a flow script: $(call pnr_run,SCRIPT,LOG)
pnr_run = FLOW_CLOCK_TREE_OPTIONS='$(PNR_CLOCK_TREE_OPTIONS)' FLOW_ROUTE_HOOKS='$(PNR_ROUTE_HOOKS)' $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit -log $(2) $(1)

# Messages that fail a stage: constraints that match nothing, and errors
PNR_LOG_FAULTS = \[WARNING STA-[0-9]+\] .*(not found|does nothing)|\[ERROR 

# Fail when a stage log holds one of the messages above: $(call pnr_log_check,LOG)
pnr_log_check = if grep -E '$(PNR_LOG_FAULTS)' $(1); then echo "flow: FAIL $(1) holds the messages above"; exit 1; fi

# Version line for the run records
pnr_version = $(PNR_TOOL) -version
