# ============================================================================
# phases.mk : latency and slip runs at forwarded-clock phases
# ============================================================================
PHASES              := $(CHECKS)/phases
PHASES_BOUND        ?= 11
PHASES_TABLE        ?= $(PHASES)/phase_table.rst
PHASES_TOP_NETLIST  ?= $(SIGNOFF_OUT)/xtc_top/layout/final.v
PHASES_LANE_NETLIST ?= $(SIGNOFF_OUT)/xtc_lane/layout/final.v
PHASES_ARGS          = +test=phases +period_ns=$(TB_PERIOD) +bound_cycles=$(PHASES_BOUND)
PHASES_CHECK         = $(PYTHON) scripts/phase_table.py --bound-cycles $(PHASES_BOUND)

.PHONY: sim-phases sim-phases-rtl sim-phases-verilator sim-phases-gates

# verdict of a run: the simulator's status, then every lane at every phase
# in its log, $(call phases_verdict,LOG)
define phases_verdict
test $$status -eq 0 || echo "$(1): the simulator exited with status $$status"; \
$(PHASES_CHECK) $(1) && test $$status -eq 0
endef

# ----------------------------------------------------------------------------
# RTL in the simulator and in Verilator
# ----------------------------------------------------------------------------
$(PHASES)/rtl.f: $(TB_SOURCES) FORCE
	@mkdir -p $(dir $@)
	printf '%s\n' $(TB_SOURCES) > $@

sim-phases-rtl: $(PHASES)/rtl.f
	@rm -f $(PHASES)/rtl.log
	@status=0; \
	$(call check_sim,$<,,xtc_tb,$(PHASES)/rtl.log,$(PHASES_ARGS)) || status=$$?; \
	$(call phases_verdict,$(PHASES)/rtl.log)

sim-phases-verilator: $(TB_DIR)/verilator/Vxtc_tb
	@mkdir -p $(PHASES)
	@rm -f $(PHASES)/verilator.log
	@status=0; \
	$< $(PHASES_ARGS) > $(PHASES)/verilator.log 2>&1 || status=$$?; \
	$(call phases_verdict,$(PHASES)/verilator.log)

# ----------------------------------------------------------------------------
# Final netlists of both levels
# ----------------------------------------------------------------------------
# The top's netlist instantiates the lane eight times from the lane's own
# netlist. The cells take the kit's models without their specify blocks, so
# every cell and clock tree has zero delay and each synchronizer sees the
# phase that the bench sets at the pins.
$(PHASES)/kit_cells_%.v:
	$(kit_flavour_models)

# The list is redone on every run, so that netlists named on the command line
# are the ones simulated, whatever their dates
$(PHASES)/gates.f: $(PHASES)/kit_cells_L.v $(PHASES)/kit_cells_SL.v $(SRAM_MODEL) $(TB_BENCH) FORCE
	@test -n '$(CHECK_KIT_MODELS)' || { echo "$@: no kit cell models under $(FLOW_HOME)"; exit 1; }
	@for netlist in $(PHASES_TOP_NETLIST) $(PHASES_LANE_NETLIST); do \
	  test -s $$netlist || { echo "$@: netlist $$netlist is missing"; exit 1; }; \
	done
	printf '%s\n' $(CHECK_KIT_MODELS) $(PHASES)/kit_cells_L.v $(PHASES)/kit_cells_SL.v \
	  $(PHASES_LANE_NETLIST) $(PHASES_TOP_NETLIST) $(SRAM_MODEL) $(TB_BENCH) > $@

sim-phases-gates: $(PHASES)/gates.f
	@rm -f $(PHASES)/gates.log
	@status=0; \
	$(call check_sim,$<,,xtc_tb,$(PHASES)/gates.log,$(CHECK_SIM_GATES) $(PHASES_ARGS)) || status=$$?; \
	$(call phases_verdict,$(PHASES)/gates.log)

# ----------------------------------------------------------------------------
# Latency table
# ----------------------------------------------------------------------------
# The table is made from the gate-level run, and both RTL runs must give
# exactly its figures. The runs go one at a time to keep to the thread count.
.NOTPARALLEL: sim-phases

sim-phases: sim-phases-rtl sim-phases-verilator sim-phases-gates
	$(PHASES_CHECK) $(PHASES)/gates.log --same-as $(PHASES)/rtl.log $(PHASES)/verilator.log \
	    --source 'the gate-level run on the final netlists of both levels, with the kit cell models and no delays' \
	    --same-source 'the RTL runs in the simulator and in Verilator' -o $(PHASES_TABLE)
OWN_CHECKS += sim-phases
