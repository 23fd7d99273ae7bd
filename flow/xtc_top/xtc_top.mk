# ============================================================================
# xtc_top.mk : top level from RTL to placement
# ============================================================================
TOP_BUILD      := $(BUILD)/xtc_top
TOP_THREADS    ?= 4
TOP_SDC_FUNC   := constraints/xtc_top.func.sdc
TOP_SDC_SHIFT  := constraints/xtc_top.shift.sdc
TOP_SDC        := constraints/xtc_top.common.sdc $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
TOP_KIT        := flow/common/kit.tcl
TOP_SCRIPTS    := flow/common/session.tcl $(PNR_HOOKS) flow/xtc_top/design.tcl flow/xtc_top/report.tcl

# The lane enters as its abstract and slow timing view, written by the lane
# flow. Without the timing view its paths are left untimed. The views are
# hashed into this level's stamps but are no prerequisites, so that a build
# of the top never starts the lane's own stages.
LANE_VIEWS     ?= $(BUILD)/xtc_lane/views
LANE_LEF       ?= $(LANE_VIEWS)/xtc_lane.lef
LANE_LIB       ?= $(wildcard $(LANE_VIEWS)/xtc_lane_SS.lib)
SRAM_LEF       := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
SRAM_LIB       := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

TOP_VIEWER      = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

.PHONY: top-synth top-floorplan top-place top-early

# Every stage of this level runs on its own thread count and reads the same
# views, so the settings go to each of its files.
$(TOP_BUILD)/%: THREADS := $(TOP_THREADS)
$(TOP_BUILD)/%: export TOP_BUILD   := $(TOP_BUILD)
$(TOP_BUILD)/%: export LANE_LEF    := $(LANE_LEF)
$(TOP_BUILD)/%: export LANE_LIB    := $(LANE_LIB)
$(TOP_BUILD)/%: export TOP_NETLIST := $(TOP_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The lanes stay instances of the hardened block, timed by their view once it
# exists, and the SRAMs are the kit's macros.
$(TOP_BUILD)/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(TOP_KIT) tools/synth.tcl tools/tools.mk FORCE
	@$(STAMP) $(LANE_LIB)

$(TOP_BUILD)/synth.v: SYNTH_BLACKBOXES = xtc_lane
$(TOP_BUILD)/synth.v: SYNTH_MACRO_LIBS = $(SRAM_LIB) $(LANE_LIB)
$(TOP_BUILD)/synth.v: SYNTH_MACRO_LEFS = $(SRAM_LEF) $(LANE_LEF)
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	$(call synthesize,xtc_top,$(TOP_RTL),$(TOP_SDC_FUNC),$(TOP_BUILD))
	@grep -E "FLOW-040" $(TOP_BUILD)/logs/synth.log || true

top-synth: $(TOP_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v $(TOP_SCRIPTS) \
                              flow/xtc_top/floorplan.tcl flow/xtc_top/crossbar.tcl \
                              flow/xtc_top/pins.tcl flow/xtc_top/pdn.tcl \
                              flow/xtc_lane/scan_swap.tcl FORCE
	@$(STAMP) $(LANE_LEF)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call layout,flow/xtc_top/floorplan.tcl,$(TOP_BUILD)/logs/floorplan.log)

top-floorplan: $(TOP_BUILD)/floorplan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(TOP_SCRIPTS) \
                          flow/xtc_top/place.tcl flow/xtc_top/scan_stitch.tcl FORCE
	@$(STAMP)

$(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def &: $(TOP_BUILD)/place.stamp
	$(call layout,flow/xtc_top/place.tcl,$(TOP_BUILD)/logs/place.log)
	@grep -E "^report:|^worst slack|^tns" $(TOP_BUILD)/logs/place.log

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.def flow/xtc_top/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ $(TOP_VIEWER) flow/xtc_top/image.tcl \
	    > $(TOP_BUILD)/logs/image.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/image.log; exit 1; }

top-place: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.png

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------
# The constraints and taps are judged on the placed DEF in every mode
top-early: $(TOP_BUILD)/place.def
	signoff run signoff/xtc_top.toml --early $<
