# ============================================================================
# sim.mk : simulator and cell model commands of the own checks
# ============================================================================
CHECK_SIM_TOOL    := poppy
CHECK_MODEL_TOOL  := gatesyn
CHECK_SIM_THREADS ?= 3
CHECK_SIM_SEED    ?= 1

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# $(call check_sim,FILE_LIST,LIBRARY_FILES,TOP,LOG,EXTRA) compiles and runs in
# four states, as the simulator does by default. Library files only supply
# modules that the file list leaves undefined. The run exits 1 on $error.
# The build takes a thread a core unless --build-threads caps it.
define check_sim
$(CHECK_SIM_TOOL) sim --timescale 1ns/1ps --seed $(CHECK_SIM_SEED) --threads $(CHECK_SIM_THREADS) \
  --build-threads $(CHECK_SIM_THREADS) -f $(1) $(foreach file,$(2),-v $(file)) --top $(3) $(5) > $(4) 2>&1
endef

# Gate-level runs leave out the specify blocks of the kit's cell models, whose
# delays are all zero
CHECK_SIM_GATES := -nospecify

# ----------------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------------
# $(call check_cell_models,OUTPUT,LIBERTY_FILES) writes a model without delays
# for every cell whose function Liberty gives. Clock gates get none.
define check_cell_models
$(CHECK_MODEL_TOOL) models $(foreach lib,$(2),--lib $(lib)) -o $(1) > $(1).log 2>&1 || { cat $(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Testbench runs in the simulator
# ----------------------------------------------------------------------------
# $(call SIM_RUN,FILE_LIST,TOP,SEED) compiles and runs the bench in four states;
# $(call SIM_RANDOM,SEED,MODULE) starts MODULE's registers from random values.
SIM_RUN    = $(CHECK_SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps --build-threads 3 --cache $(BUILD)/tb/poppy
SIM_RANDOM = --two-state=random:$(1) --two-state-module $(2)
