# ============================================================================
# checks.mk : the project's own sign-off checks and simulations
# ============================================================================
include tools/sim.mk

CHECKS         := $(BUILD)/checks
CHECK_THREADS  := 3
CHECK_CORNERS  := SS FF
CHECK_CHAINS   := 8
SIGNOFF_OUT    := build/signoff

# The databases judged: place until the levels are routed, then final. Only
# final is timed with extracted parasitics. Either level's DEF can be named
# apart, for a level that is a stage ahead of the other.
CHECK_STAGE    ?= place
CHECK_LANE_DEF ?= $(BUILD)/xtc_lane/$(CHECK_STAGE).def
CHECK_TOP_DEF  ?= $(BUILD)/xtc_top/$(CHECK_STAGE).def
CHECK_LANE_LEF ?= $(BUILD)/xtc_lane/views/xtc_lane.lef
CHECK_SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
CHECK_CELL_LEF := $(shell echo 'set kit_flavours {R L SL}; source flow/common/kit.tcl; puts [join $$kit_cell_lefs]' | tclsh)

OWN_CHECKS := check-flat-timing check-clocks check-coupling check-capture-table check-shares check-ir sim-xprop sim-scan sim-scan-top

.PHONY: own-checks $(OWN_CHECKS)

$(CHECKS)/%: override THREADS := $(CHECK_THREADS)

# ----------------------------------------------------------------------------
# Netlists and estimated parasitics of both levels
# ----------------------------------------------------------------------------
FLAT := $(CHECKS)/flat
FLAT_EXPORT := scripts/flat_export.tcl flow/common/kit.tcl flow/common/session.tcl

$(FLAT)/lane.stamp: $(CHECK_LANE_DEF) $(FLAT_EXPORT) FORCE
	@$(STAMP)

$(FLAT)/xtc_lane.v $(FLAT)/xtc_lane.spef &: export EXPORT_DEF     = $(CHECK_LANE_DEF)
$(FLAT)/xtc_lane.v $(FLAT)/xtc_lane.spef &: export EXPORT_NETLIST = $(FLAT)/xtc_lane.v
$(FLAT)/xtc_lane.v $(FLAT)/xtc_lane.spef &: export EXPORT_SPEF    = $(FLAT)/xtc_lane.spef
$(FLAT)/xtc_lane.v $(FLAT)/xtc_lane.spef &: $(FLAT)/lane.stamp
	$(call layout,scripts/flat_export.tcl,$(FLAT)/export_lane.log)

$(FLAT)/top.stamp: $(CHECK_TOP_DEF) $(CHECK_LANE_LEF) $(FLAT_EXPORT) FORCE
	@$(STAMP)

$(FLAT)/xtc_top.v $(FLAT)/xtc_top.spef &: export EXPORT_DEF     = $(CHECK_TOP_DEF)
$(FLAT)/xtc_top.v $(FLAT)/xtc_top.spef &: export EXPORT_LEFS    = $(CHECK_SRAM_LEF) $(CHECK_LANE_LEF)
$(FLAT)/xtc_top.v $(FLAT)/xtc_top.spef &: export EXPORT_NETLIST = $(FLAT)/xtc_top.v
$(FLAT)/xtc_top.v $(FLAT)/xtc_top.spef &: export EXPORT_SPEF    = $(FLAT)/xtc_top.spef
$(FLAT)/xtc_top.v $(FLAT)/xtc_top.spef &: $(FLAT)/top.stamp
	$(call layout,scripts/flat_export.tcl,$(FLAT)/export_top.log)

# ----------------------------------------------------------------------------
# Flat timing, one corner a run
# ----------------------------------------------------------------------------
# Routed levels are read as sign-off wrote them, with its extracted
# parasitics, so that names match without a second export.
ifeq ($(CHECK_STAGE),final)
FLAT_DATA         := final databases, parasitics extracted by sign-off
FLAT_LANE_NETLIST := $(SIGNOFF_OUT)/xtc_lane/layout/final.v
FLAT_TOP_NETLIST  := $(SIGNOFF_OUT)/xtc_top/layout/final.v
flat_spef          = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef
else
FLAT_DATA         := $(CHECK_LANE_DEF) and $(CHECK_TOP_DEF), parasitics estimated from placement
FLAT_LANE_NETLIST := $(FLAT)/xtc_lane.v
FLAT_TOP_NETLIST  := $(FLAT)/xtc_top.v
flat_spef          = $(FLAT)/$(1).spef
endif

FLAT_INPUTS := $(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST) \
               $(foreach corner,$(CHECK_CORNERS),$(call flat_spef,xtc_lane,$(corner)) $(call flat_spef,xtc_top,$(corner))) \
               scripts/clock_tree.tcl flow/common/kit.tcl constraints/xtc_top.func.sdc constraints/xtc_top.common.sdc

$(FLAT)/timing.stamp: $(FLAT_INPUTS) FORCE
	@$(STAMP)

# The planned arrivals of the core_clk groups are read from the
# specification's table, or from a copy named on the command line.
CHECK_CLOCK_PLAN ?= doc/specification.rst

$(FLAT)/clock_plan.stamp: $(CHECK_CLOCK_PLAN) FORCE
	@$(STAMP)

# The run writes its figures file last, so the file stands for a finished
# run whatever its verdict, which check-clocks then reads.
$(FLAT)/clock_tree_%.txt: export FLAT_CORNER       = $*
$(FLAT)/clock_tree_%.txt: export FLAT_DATA         := $(FLAT_DATA)
$(FLAT)/clock_tree_%.txt: export FLAT_OUT          := $(FLAT)
$(FLAT)/clock_tree_%.txt: export FLAT_LANE_NETLIST := $(FLAT_LANE_NETLIST)
$(FLAT)/clock_tree_%.txt: export FLAT_TOP_NETLIST  := $(FLAT_TOP_NETLIST)
$(FLAT)/clock_tree_%.txt: export FLAT_LANE_SPEF     = $(call flat_spef,xtc_lane,$*)
$(FLAT)/clock_tree_%.txt: export FLAT_TOP_SPEF      = $(call flat_spef,xtc_top,$*)
$(FLAT)/clock_tree_%.txt: export FLAT_CLOCK_PLAN   := $(CHECK_CLOCK_PLAN)
$(FLAT)/clock_tree_%.txt: $(FLAT)/timing.stamp $(FLAT)/clock_plan.stamp
	@rm -f $@ $(FLAT)/capture_$*.tsv
	-$(PNR_TOOL) -threads $(CHECK_THREADS) -no_splash -no_init -exit scripts/clock_tree.tcl > $(FLAT)/clock_tree_$*.log 2>&1
	@test -s $@ || { tail -20 $(FLAT)/clock_tree_$*.log; echo "clock_tree: the $* run did not finish"; exit 1; }

FLAT_RESULTS := $(CHECK_CORNERS:%=$(FLAT)/clock_tree_%.txt)

check-clocks: $(FLAT_RESULTS)
	@cat $^
	@for file in $^; do tail -n 1 $$file | grep -qx 'clock_tree PASS' || { echo "$@: $$file ends without 'clock_tree PASS'"; exit 1; }; done

# ----------------------------------------------------------------------------
# Flat setup and hold, one mode and corner a run
# ----------------------------------------------------------------------------
# Sign-off times the top with the lane's timing views. These runs time both
# levels' netlists as one design in both modes, the crossbar hops between
# lanes 0 and 7 included.
FLAT_MODES  := func shift
FLAT_TIMING := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CHECK_CORNERS),$(FLAT)/flat_$(mode)_$(corner).txt))

$(FLAT)/flat_%.txt: export FLAT_MODE         = $(word 1,$(subst _, ,$*))
$(FLAT)/flat_%.txt: export FLAT_CORNER       = $(word 2,$(subst _, ,$*))
$(FLAT)/flat_%.txt: export FLAT_DATA         := $(FLAT_DATA)
$(FLAT)/flat_%.txt: export FLAT_OUT          := $(FLAT)
$(FLAT)/flat_%.txt: export FLAT_LANE_NETLIST := $(FLAT_LANE_NETLIST)
$(FLAT)/flat_%.txt: export FLAT_TOP_NETLIST  := $(FLAT_TOP_NETLIST)
$(FLAT)/flat_%.txt: export FLAT_LANE_SPEF     = $(call flat_spef,xtc_lane,$(word 2,$(subst _, ,$*)))
$(FLAT)/flat_%.txt: export FLAT_TOP_SPEF      = $(call flat_spef,xtc_top,$(word 2,$(subst _, ,$*)))
$(FLAT)/flat_%.txt: $(FLAT)/timing.stamp scripts/flat_timing.tcl constraints/xtc_top.shift.sdc
	@rm -f $@
	-$(PNR_TOOL) -threads $(CHECK_THREADS) -no_splash -no_init -exit scripts/flat_timing.tcl > $(FLAT)/flat_$*.log 2>&1
	@test -s $@ || { tail -20 $(FLAT)/flat_$*.log; echo "flat_timing: the $* run did not finish"; exit 1; }

check-flat-timing: $(FLAT_TIMING)
	@cat $^
	@for file in $^; do tail -n 1 $$file | grep -qx 'flat_timing PASS' || { echo "$@: $$file ends without 'flat_timing PASS'"; exit 1; }; done

# ----------------------------------------------------------------------------
# Crossbar hops with the trunks' coupling scaled
# ----------------------------------------------------------------------------
# Setup at SS with the trunks' coupling doubled, for neighbours switching
# the other way, and hold at FF with it removed, for neighbours switching
# the same way. Each run also prints the hops as extracted. The runs are
# redone on every call, so that a factor named on the command line is the
# one timed.
COUPLING        := $(CHECKS)/coupling
COUPLING_SETUP  ?= 2
COUPLING_HOLD   ?= 0
COUPLING_RUNS   := $(COUPLING)/coupling_setup_SS.txt $(COUPLING)/coupling_hold_FF.txt

$(COUPLING)/coupling_%.txt: export COUPLING_CHECK    = $(word 1,$(subst _, ,$*))
$(COUPLING)/coupling_%.txt: export FLAT_CORNER       = $(word 2,$(subst _, ,$*))
$(COUPLING)/coupling_%.txt: export COUPLING_FACTOR   = $(if $(filter setup_%,$*),$(COUPLING_SETUP),$(COUPLING_HOLD))
$(COUPLING)/coupling_%.txt: export FLAT_DATA         := $(FLAT_DATA)
$(COUPLING)/coupling_%.txt: export FLAT_OUT          := $(COUPLING)
$(COUPLING)/coupling_%.txt: export FLAT_LANE_NETLIST := $(FLAT_LANE_NETLIST)
$(COUPLING)/coupling_%.txt: export FLAT_TOP_NETLIST  := $(FLAT_TOP_NETLIST)
$(COUPLING)/coupling_%.txt: export FLAT_LANE_SPEF     = $(call flat_spef,xtc_lane,$(word 2,$(subst _, ,$*)))
$(COUPLING)/coupling_%.txt: export FLAT_TOP_SPEF      = $(call flat_spef,xtc_top,$(word 2,$(subst _, ,$*)))
$(COUPLING)/coupling_%.txt: $(FLAT)/timing.stamp scripts/crossbar_coupling.tcl FORCE
	@mkdir -p $(COUPLING)
	@rm -f $@
	-$(PNR_TOOL) -threads $(CHECK_THREADS) -no_splash -no_init -exit scripts/crossbar_coupling.tcl > $(COUPLING)/coupling_$*.log 2>&1
	@test -s $@ || { tail -20 $(COUPLING)/coupling_$*.log; echo "coupling: the $* run did not finish"; exit 1; }

check-coupling: $(COUPLING_RUNS)
	@cat $^
	@for file in $^; do tail -n 1 $$file | grep -qx 'coupling PASS' || { echo "$@: $$file ends without 'coupling PASS'"; exit 1; }; done

# ----------------------------------------------------------------------------
# Crossbar hop stages
# ----------------------------------------------------------------------------
# Every hop's worst setup path split into stages, as extracted and with the
# trunks' coupling scaled, and the full paths of the worst hops. It judges
# nothing, so it stays out of the own checks. Sign-off's final netlists and
# parasitics are read unless others are named. HOP_TOP_DEF names a routed
# top whose netlist is written here first, for a candidate timed with the
# flow's own extraction (HOP_TOP_SPEF).
HOPS             := $(CHECKS)/hops
HOP_CORNER       ?= SS
HOP_FACTOR       ?= $(COUPLING_SETUP)
HOP_REPORTS      ?= 4
HOP_LANE_NETLIST ?= $(SIGNOFF_OUT)/xtc_lane/layout/final.v
HOP_LANE_SPEF    ?= $(SIGNOFF_OUT)/xtc_lane/parasitics/$(HOP_CORNER).spef
HOP_TOP_SPEF     ?= $(SIGNOFF_OUT)/xtc_top/parasitics/$(HOP_CORNER).spef
ifdef HOP_TOP_DEF
HOP_TOP_NETLIST  := $(HOPS)/xtc_top.v
else
HOP_TOP_NETLIST  ?= $(SIGNOFF_OUT)/xtc_top/layout/final.v
endif
HOP_DATA         ?= $(HOP_TOP_NETLIST) with $(HOP_TOP_SPEF), lanes $(HOP_LANE_NETLIST) with $(HOP_LANE_SPEF)
HOP_STAGES       := $(HOPS)/stages_$(HOP_CORNER)_x1.tsv $(HOPS)/stages_$(HOP_CORNER)_x$(HOP_FACTOR).tsv \
                    $(HOPS)/stages_$(HOP_CORNER)_x$(HOP_FACTOR)_as_x1.tsv
HOP_PATHS        := $(HOPS)/paths_$(HOP_CORNER)_x1.txt $(HOPS)/paths_$(HOP_CORNER)_x$(HOP_FACTOR).txt

.PHONY: hop-stages

# The data are read as they stand and never named as prerequisites, since
# the flow's own rules would otherwise rebuild a layout named here.
$(HOPS)/top.stamp: FORCE
	@for file in $(HOP_TOP_DEF) $(CHECK_LANE_LEF); do test -f $$file || { echo "hop-stages: $$file is missing"; exit 1; }; done
	@scripts/stamp.sh $@ $(HOP_TOP_DEF) $(CHECK_LANE_LEF) $(FLAT_EXPORT)

$(HOPS)/xtc_top.v: export EXPORT_DEF     = $(HOP_TOP_DEF)
$(HOPS)/xtc_top.v: export EXPORT_LEFS    = $(CHECK_SRAM_LEF) $(CHECK_LANE_LEF)
$(HOPS)/xtc_top.v: export EXPORT_NETLIST = $(HOPS)/xtc_top.v
$(HOPS)/xtc_top.v: $(HOPS)/top.stamp
	$(call layout,scripts/flat_export.tcl,$(HOPS)/export_top.log)

hop-stages: export FLAT_CORNER       = $(HOP_CORNER)
hop-stages: export COUPLING_FACTOR   = $(HOP_FACTOR)
hop-stages: export HOP_REPORTS      := $(HOP_REPORTS)
hop-stages: export FLAT_DATA        := $(HOP_DATA)
hop-stages: export FLAT_OUT         := $(HOPS)
hop-stages: export FLAT_LANE_NETLIST = $(HOP_LANE_NETLIST)
hop-stages: export FLAT_TOP_NETLIST  = $(HOP_TOP_NETLIST)
hop-stages: export FLAT_LANE_SPEF    = $(HOP_LANE_SPEF)
hop-stages: export FLAT_TOP_SPEF     = $(HOP_TOP_SPEF)
hop-stages: $(if $(HOP_TOP_DEF),$(HOP_TOP_NETLIST)) scripts/hop_stages.tcl scripts/hop_table.py
	@mkdir -p $(HOPS)
	@rm -f $(HOPS)/stages_* $(HOPS)/paths_* $(HOPS)/hop_table.rst
	@for file in $(HOP_LANE_NETLIST) $(HOP_TOP_NETLIST) $(HOP_LANE_SPEF) $(HOP_TOP_SPEF); do \
	    test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	@start=$$(date +%s); \
	$(PNR_TOOL) -threads $(CHECK_THREADS) -no_splash -no_init -exit scripts/hop_stages.tcl > $(HOPS)/hop_stages.log 2>&1 \
	    || { tail -20 $(HOPS)/hop_stages.log; echo "$@: the stage run failed"; exit 1; }; \
	echo "$@: stages timed in $$(( $$(date +%s) - start )) s"
	$(PYTHON) scripts/hop_table.py --extracted $(word 1,$(HOP_STAGES)) --scaled $(word 2,$(HOP_STAGES)) \
	    --same $(word 3,$(HOP_STAGES)) --factor $(HOP_FACTOR) --paths $(HOP_PATHS) --data '$(HOP_DATA)' \
	    -o $(HOPS)/hop_table.rst

# ----------------------------------------------------------------------------
# Capture table
# ----------------------------------------------------------------------------
check-capture-table: $(FLAT_RESULTS) scripts/capture_table.py
	$(PYTHON) scripts/capture_table.py $(CHECK_CORNERS:%=$(FLAT)/capture_%.tsv) -o doc/capture_table.rst

# ----------------------------------------------------------------------------
# Cell shares, utilization and channels
# ----------------------------------------------------------------------------
# Lane utilization is judged on the placed lane, before the clock tree, and
# the final lane's figure is reported beside it.
CHECK_LANE_PLACE_DEF ?= $(BUILD)/xtc_lane/place.def

check-shares: $(CHECK_LANE_DEF) $(CHECK_LANE_PLACE_DEF) $(CHECK_TOP_DEF) scripts/cell_shares.py
	$(PYTHON) scripts/cell_shares.py --lane-def $(CHECK_LANE_DEF) --lane-place-def $(CHECK_LANE_PLACE_DEF) \
	    --top-def $(CHECK_TOP_DEF) --lef $(CHECK_CELL_LEF) $(CHECK_SRAM_LEF) $(CHECK_LANE_LEF)

# ----------------------------------------------------------------------------
# IR drop of both levels
# ----------------------------------------------------------------------------
check-ir: scripts/ir_sum.py
	$(PYTHON) scripts/ir_sum.py --lane $(SIGNOFF_OUT)/xtc_lane/report.json --top $(SIGNOFF_OUT)/xtc_top/report.json

# ============================================================================
# Simulations
# ============================================================================
SIM := $(CHECKS)/sim

# figure lines of a run's log and its verdict: $(call sim_result,LOG,NAME)
define sim_result
grep -E '^[a-z0-9_]+ [-0-9a-f]+$$|PASS$$|FAIL|Error|error' $(1) || true; \
test $$status -eq 0 && grep -qx '$(2) PASS' $(1)
endef

# ----------------------------------------------------------------------------
# Four-state run of the top's RTL
# ----------------------------------------------------------------------------
# The kit cells in the RTL take models that synthesis writes from Liberty, and
# the clock gate, which has none, the testbench's own model.
CHECK_LIBERTY := $(shell tclsh flow/common/libs.tcl SS)

$(SIM)/liberty_cells.v: flow/common/kit.tcl
	@mkdir -p $(dir $@)
	$(call check_cell_models,$@,$(CHECK_LIBERTY))

$(SIM)/xprop.f: $(TOP_RTL) $(SRAM_MODEL) sim/xprop_tb.sv $(SIM)/liberty_cells.v
	printf '%s\n' $^ > $@

sim-xprop: $(SIM)/xprop.f
	@status=0; \
	$(call check_sim,$<,tb/xtc_tb_cells.sv,xprop_tb,$(SIM)/xprop.log) || status=$$?; \
	$(call sim_result,$(SIM)/xprop.log,xprop)

# ----------------------------------------------------------------------------
# Scan shift through the lane's stitched netlist
# ----------------------------------------------------------------------------
# The simulator runs the kit's own cell models. The kit models one threshold
# flavour only, so the other flavours take copies under their own names, in
# the build folder.
CHECK_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

define kit_flavour_models
@mkdir -p $(dir $@)
@test -n '$(CHECK_KIT_MODELS)' || { echo "$@: no kit cell models under $(FLOW_HOME)"; exit 1; }
cat $(CHECK_KIT_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@
endef

$(SIM)/kit_cells_%.v:
	$(kit_flavour_models)

$(SIM)/chains.args: $(FLAT)/xtc_lane.v scripts/scan_chains.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_chains.py $< --chains $(CHECK_CHAINS) --plusargs $@ > $(SIM)/chains.txt \
	    || { cat $(SIM)/chains.txt; exit 1; }
	@cat $(SIM)/chains.txt

$(SIM)/scan.f: $(CHECK_KIT_MODELS) $(SIM)/kit_cells_L.v $(SIM)/kit_cells_SL.v $(FLAT)/xtc_lane.v sim/scan_shift_tb.sv
	printf '%s\n' $^ > $@

sim-scan: $(SIM)/scan.f $(SIM)/chains.args
	@status=0; \
	$(call check_sim,$<,,scan_shift_tb,$(SIM)/scan_shift.log,$(CHECK_SIM_GATES) $$(cat $(SIM)/chains.args)) || status=$$?; \
	$(call sim_result,$(SIM)/scan_shift.log,scan_shift)

# ----------------------------------------------------------------------------
# Scan shift through the final top and its hardened lanes
# ----------------------------------------------------------------------------
# The top's chains pass through the lane instances, whose cells come from the
# lane's own netlist. The SRAM macros take their model, which holds nothing
# that shift mode needs.
SIM_TOP            := $(CHECKS)/sim_top
CHECK_TOP_CHAINS   := 68
SCAN_TOP_NETLIST   ?= $(SIGNOFF_OUT)/xtc_top/layout/final.v
SCAN_LANE_NETLIST  ?= $(SIGNOFF_OUT)/xtc_lane/layout/final.v

# The trace and the file list are redone on every run, so that a netlist named
# on the command line is the one simulated, whatever its date.

$(SIM_TOP)/kit_cells_%.v:
	$(kit_flavour_models)

$(SIM_TOP)/chains.args: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) scripts/scan_chains.py FORCE
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_chains.py $(SCAN_TOP_NETLIST) --chains $(CHECK_TOP_CHAINS) \
	    --lane $(SCAN_LANE_NETLIST) --lane-chains $(CHECK_CHAINS) --plusargs $@ > $(SIM_TOP)/chains.txt \
	    || { rm -f $@; cat $(SIM_TOP)/chains.txt; exit 1; }
	@cat $(SIM_TOP)/chains.txt

$(SIM_TOP)/scan.f: $(CHECK_KIT_MODELS) $(SIM_TOP)/kit_cells_L.v $(SIM_TOP)/kit_cells_SL.v \
                   $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(SRAM_MODEL) sim/scan_shift_top_tb.sv FORCE
	printf '%s\n' $(filter-out FORCE,$^) > $@

sim-scan-top: $(SIM_TOP)/scan.f $(SIM_TOP)/chains.args
	@status=0; \
	$(call check_sim,$<,,scan_shift_top_tb,$(SIM_TOP)/scan_shift.log,$(CHECK_SIM_GATES) $$(cat $(SIM_TOP)/chains.args)) || status=$$?; \
	$(call sim_result,$(SIM_TOP)/scan_shift.log,scan_shift_top)

# ============================================================================
# All own checks
# ============================================================================
# Every check runs, whatever the others give, and a miss of any fails.
own-checks:
	@failed=0; \
	for target in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "own-checks: $$verdict $$target"; \
	done; \
	echo "own-checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Shift-mode slack of the lane's elastic-buffer entries
# ----------------------------------------------------------------------------
# The lane's routed netlist and sign-off's parasitics in the static timer,
# at SS and FF, with the shift-mode constraints: the hops into and out of the
# entry flops and the entry gates' checks (run record R18). A probe for the
# run record, not an own check: sign-off times the same paths.
ENTRY_HOPS := $(CHECKS)/entry_hops

$(ENTRY_HOPS)/entry_hops_shift_%.txt: $(SIGNOFF_OUT)/xtc_lane/layout/final.v $(SIGNOFF_OUT)/xtc_lane/parasitics/%.spef \
    scripts/entry_hops.tcl constraints/xtc_lane.shift.sdc constraints/xtc_lane.common.sdc
	@mkdir -p $(dir $@)
	ENTRY_NETLIST=$< ENTRY_SPEF=$(word 2,$^) ENTRY_CORNER=$* ENTRY_MODE=shift ENTRY_OUT=$(ENTRY_HOPS) \
	  sta -no_init -exit scripts/entry_hops.tcl > $(ENTRY_HOPS)/entry_hops_shift_$*.log 2>&1 \
	  || { tail -20 $(ENTRY_HOPS)/entry_hops_shift_$*.log; exit 1; }
	@cat $@

.PHONY: entry-hops
entry-hops: $(CHECK_CORNERS:%=$(ENTRY_HOPS)/entry_hops_shift_%.txt)
