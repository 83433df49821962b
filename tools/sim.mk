# Simulator command lines

SIM_TOOL ?= poppy
SIM_THREADS ?= 2
SIM_TIMEOUT_S ?= 3600

# Four-state run of a gate-level netlist. The cell models' specify blocks
# are left out, so every cell is zero-delay and every flop starts unknown.
# The folder holds the testbench's includes and files.f, the source list.
# $(call sim_gate,TESTBENCH,FOLDER)
sim_gate = timeout $(SIM_TIMEOUT_S) $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --seed 1 \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -I $(2) --top $(1) -f $(2)/files.f

# Version line for the run records
sim_version = $(SIM_TOOL) --version
