# ============================================================================
# bench.mk : top-level testbench builds and runs
# ============================================================================
TB_DIR     := $(BUILD)/tb
TB_JOBS    := 3
TB_PERIOD  := 0.9033
TB_SEED    ?= 1
TB_STARTS  ?= 3
TB_BENCH   := tb/xtc_tb_pkg.sv tb/xtc_tb.sv
TB_SOURCES := $(TOP_RTL) $(SRAM_MODEL) tb/xtc_tb_cells.sv $(TB_BENCH)
TB_RUNS    := $(shell sed -e 's/ *\#.*//' -e '/^$$/d' tb/runs.txt)

.PHONY: bench bench-sim bench-random

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
$(TB_DIR)/sources.stamp: $(TB_SOURCES) tb/bench.mk FORCE
	@$(STAMP)

$(TB_DIR)/bench.f: $(TB_DIR)/sources.stamp
	printf '%s\n' $(TB_SOURCES) > $@

# ----------------------------------------------------------------------------
# Verilator, as sign-off builds the bench
# ----------------------------------------------------------------------------
$(TB_DIR)/verilator/Vxtc_tb: $(TB_DIR)/sources.stamp
	rm -rf $(TB_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(TB_JOBS) --build-jobs $(TB_JOBS) \
	  --top-module xtc_tb --Mdir $(TB_DIR)/verilator $(TB_SOURCES) > $(TB_DIR)/verilator.log 2>&1

# Each run: its log, its wall time and its verdict, as sign-off reads it
define tb_verdict
  if grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE 'BENCH FAIL|^%Error|Assertion failed' $(1); then \
    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi
endef

bench: $(TB_DIR)/verilator/Vxtc_tb
	@failed=0; total=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(TB_DIR)/verilator/Vxtc_tb +test=$$run +period_ns=$(TB_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  $(call tb_verdict,$$log); \
	  printf '%-14s %-4s %6.2f s\n' $$run $$verdict $$seconds; \
	done; \
	printf '%-14s %-4s %6.2f s\n' total "" $$total; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# The project's simulator, from the model's and from random start states
# ----------------------------------------------------------------------------
# SIM_RUN and SIM_RANDOM come from tools/tools.mk, which holds the simulator's
# own command line.
define tb_sim_runs
	@test -n '$(SIM_RUN)' || { echo 'SIM_RUN is not set in tools/tools.mk'; exit 1; }
	@failed=0; \
	for run in $(TB_RUNS); do \
	  for start in $(2); do \
	    log=$(TB_DIR)/sim_$(1)$$start.$$run.log; \
	    begin=$$(date +%s.%N); \
	    $(call SIM_RUN,$(TB_DIR)/bench.f,xtc_tb,$(TB_SEED)) $(if $(filter random,$(1)),$(call SIM_RANDOM,$$start,xtc_top)) \
	      +test=$$run +period_ns=$(TB_PERIOD) > $$log 2> $$log.err || true; \
	    seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	    $(call tb_verdict,$$log); \
	    printf '%-14s %-8s %-4s %7.1f s\n' $$run '$(1)'$$start $$verdict $$seconds; \
	  done; \
	done; \
	test $$failed -eq 0
endef

bench-sim: $(TB_DIR)/bench.f
	$(call tb_sim_runs,seed,$(TB_SEED))

bench-random: $(TB_DIR)/bench.f
	$(call tb_sim_runs,random,$(shell seq 1 $(TB_STARTS)))
