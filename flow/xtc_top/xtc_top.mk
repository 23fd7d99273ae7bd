# ============================================================================
# xtc_top.mk : top level from RTL to GDS and sign-off
# ============================================================================
TOP_BUILD      := $(BUILD)/xtc_top
TOP_THREADS    ?= 8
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
LANE_LIB_FF    ?= $(wildcard $(LANE_VIEWS)/xtc_lane_FF.lib)
LANE_GDS       ?= $(BUILD)/xtc_lane/final.gds
SRAM_LEF       := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
SRAM_LIB       := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

# Every routed stage keeps each span's fixed route. Other nets on the
# band's trunk tracks over the lanes are reported (run record R17): the
# roots are routed, and over their own lane they and other nets can take
# the tracks of that lane's trunks.
define trunk_tracks
$(PYTHON) scripts/trunk_tracks.py $(TOP_BUILD)/$(1).def --band flow/xtc_top/trunk_band.tsv \
    --spans $(TOP_BUILD)/reports/trunk_spans.tsv --others-reported > $(TOP_BUILD)/reports/$(1)_tracks.txt \
    || { cat $(TOP_BUILD)/reports/$(1)_tracks.txt; exit 1; }
endef

TOP_VIEWER      = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

.PHONY: trunk-band top-span-trial top-synth top-floorplan top-place top-early top-cts top-route top-final top-ir top-signoff top-congestion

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
                              flow/xtc_top/trunk_band.tcl flow/xtc_top/trunk_band.tsv \
                              flow/xtc_lane/scan_swap.tcl FORCE
	@$(STAMP) $(LANE_LEF)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call layout,flow/xtc_top/floorplan.tcl,$(TOP_BUILD)/logs/floorplan.log)

# The trunk band's M6 track plan, committed with its generator
trunk-band:
	$(PYTHON) scripts/trunk_band.py -o flow/xtc_top/trunk_band.tsv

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

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------
# The stages from the clock tree on time both corners with the lane's slow
# and fast views, and take the top's own hook file.
TOP_LATER_HOOKS := tools/xtc_top_hooks.tcl
TOP_LATER       := $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_LATER_HOOKS) flow/xtc_top/timing.tcl \
                   flow/xtc_top/clocks.tcl flow/xtc_top/summary.tcl
TOP_LATER_STAGES := cts grt route eco final

$(TOP_LATER_STAGES:%=$(TOP_BUILD)/%.odb): private PNR_HOOKS := $(TOP_LATER_HOOKS)

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.odb $(TOP_LATER) flow/xtc_top/cts.tcl FORCE
	@$(STAMP) $(LANE_LIB) $(LANE_LIB_FF)

$(TOP_BUILD)/cts.odb $(TOP_BUILD)/cts.def &: $(TOP_BUILD)/cts.stamp
	$(call layout,flow/xtc_top/cts.tcl,$(TOP_BUILD)/logs/cts.log)
	@grep -E "^cts: " $(TOP_BUILD)/logs/cts.log | grep -v "clocked beside"

top-cts: $(TOP_BUILD)/cts.odb

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/cts.odb $(TOP_LATER) flow/xtc_top/grt.tcl flow/xtc_top/crossbar_trunks.tcl \
                        flow/xtc_top/trunk_spans.tcl flow/xtc_top/trunk_band.tcl flow/xtc_top/trunk_band.tsv FORCE
	@$(STAMP)

$(TOP_BUILD)/grt.odb $(TOP_BUILD)/grt.def &: $(TOP_BUILD)/grt.stamp
	$(call layout,flow/xtc_top/grt.tcl,$(TOP_BUILD)/logs/grt.log)
	$(call trunk_tracks,grt)
	@grep -E "^grt: |GRT-0096|overflow" $(TOP_BUILD)/logs/grt.log | tail -40

# The routers' handling of fixed spans, on the tree's database: FIXED or
# ROUTED spans, free tracks blocked (1) or open (0), global and detailed
# route without repair (run record R15)
SPAN_TRIAL_TYPE  ?= FIXED
SPAN_TRIAL_BLOCK ?= 1
SPAN_TRIAL_NAME   = span_trial_$(SPAN_TRIAL_TYPE)_$(SPAN_TRIAL_BLOCK)
top-span-trial: THREADS := $(TOP_THREADS)
top-span-trial: PNR_HOOKS := $(TOP_LATER_HOOKS)
top-span-trial: export TOP_BUILD := $(TOP_BUILD)
top-span-trial: export LANE_LEF := $(LANE_LEF)
top-span-trial: export LANE_LIB := $(LANE_LIB)
top-span-trial: export TOP_NETLIST := $(TOP_BUILD)/synth.v
top-span-trial: export SPAN_TRIAL_DIR = $(TOP_BUILD)/$(SPAN_TRIAL_NAME)
top-span-trial: export SPAN_WIRE_TYPE = $(SPAN_TRIAL_TYPE)
top-span-trial: export SPAN_TRIAL_BLOCK := $(SPAN_TRIAL_BLOCK)
top-span-trial: $(TOP_BUILD)/cts.odb
	$(call layout,flow/xtc_top/span_trial.tcl,$(TOP_BUILD)/logs/$(SPAN_TRIAL_NAME).log)

# Demand over the top from the route guides, with the tracks' pitches
top-congestion: $(TOP_BUILD)/grt.odb flow/common/congestion_map.py
	$(PYTHON) flow/common/congestion_map.py --guides $(TOP_BUILD)/reports/grt.guide \
	    --pitch M2=0.036 M3=0.036 M4=0.048 M5=0.048 M6=0.064 M7=0.064 \
	    --png $(TOP_BUILD)/reports/grt_congestion.png

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/grt.odb $(TOP_SCRIPTS) $(TOP_LATER_HOOKS) flow/xtc_top/route.tcl \
                          flow/xtc_top/trunk_band.tcl flow/xtc_top/trunk_band.tsv FORCE
	@$(STAMP)

$(TOP_BUILD)/route.odb $(TOP_BUILD)/route.def &: $(TOP_BUILD)/route.stamp
	$(call layout,flow/xtc_top/route.tcl,$(TOP_BUILD)/logs/route.log)
	$(call trunk_tracks,route)
	@grep -E "DRT-0199|violations" $(TOP_BUILD)/logs/route.log | tail -3

top-route: $(TOP_BUILD)/route.odb

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# The repair and final stages extract in OpenROAD, with the vias' resistance
# (flow/common/extraction.tcl).
TOP_EXTRACTION := flow/common/extraction.tcl flow/common/rcx.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/route.odb $(TOP_LATER) flow/xtc_top/eco.tcl flow/xtc_top/root_buffers.tcl \
                        flow/xtc_top/root_split.tcl flow/xtc_top/scan_hold.tcl flow/xtc_top/slew_fix.tcl $(TOP_EXTRACTION) FORCE
	@$(STAMP)

$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.def &: $(TOP_BUILD)/eco.stamp
	$(call layout,flow/xtc_top/eco.tcl,$(TOP_BUILD)/logs/eco.log)
	$(call trunk_tracks,eco)
	@grep -E "^eco_start: (SS|FF).*WNS|DRT-0199" $(TOP_BUILD)/logs/eco.log | tail -3

# ----------------------------------------------------------------------------
# Final database, extracted timing, GDS and picture
# ----------------------------------------------------------------------------
# The merged GDS takes the kit's cells, the lane's own GDS and the SRAMs as
# the kit ships them, an abstract with no layout of its own, which stays an
# empty cell. KLayout takes relative LEF and GDS paths from the DEF's
# folder, so they are given whole.
TOP_FLAVOURS  := R L SL
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The final database is the repaired one; FINAL_FROM = route takes the
# router's own.
TOP_FINAL_FROM ?= eco

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/$(TOP_FINAL_FROM).odb $(TOP_LATER) flow/xtc_top/final.tcl $(TOP_EXTRACTION) FORCE
	@$(STAMP)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def &: export FINAL_FROM = $(TOP_FINAL_FROM)
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def &: $(TOP_BUILD)/final.stamp
	$(call layout,flow/xtc_top/final.tcl,$(TOP_BUILD)/logs/final.log)
	$(call trunk_tracks,final)
	@grep -E "^final: " $(TOP_BUILD)/logs/final.log

# The lane's GDS is read as it stands, like its views, and never rebuilt from
# here.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def flow/xtc_top/gds_merge.py
	@test -f $(LANE_GDS) || { echo "final.gds: no lane GDS at $(LANE_GDS)"; exit 1; }
	$(LAYOUT_PYTHON) flow/xtc_top/gds_merge.py --lyt $(shell tclsh flow/common/libs.tcl LYT) \
	    --lef $(shell tclsh flow/common/libs.tcl LEF "$(TOP_FLAVOURS)") $(SRAM_LEF) $(abspath $(LANE_LEF)) \
	    --gds $(shell tclsh flow/common/libs.tcl GDS "$(TOP_FLAVOURS)") $(abspath $(LANE_GDS)) \
	    --empty $(notdir $(basename $(SRAM_LEF))) \
	    --def $< --out $@ > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@cat $(TOP_BUILD)/logs/gds.log

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def flow/xtc_top/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=1200 $(TOP_VIEWER) flow/xtc_top/image.tcl \
	    > $(TOP_BUILD)/logs/image_final.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/image_final.log; exit 1; }

top-final: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png

# ----------------------------------------------------------------------------
# Static drop of the top's own cells and the bump sources
# ----------------------------------------------------------------------------
# Writes reports/power_sources.toml, the feed points that the sign-off
# configuration's [power] sources take.
$(TOP_BUILD)/reports/power_sources.toml: $(TOP_BUILD)/final.odb flow/xtc_top/ir.tcl flow/xtc_top/bumps.tcl
	$(call layout,flow/xtc_top/ir.tcl,$(TOP_BUILD)/logs/ir.log)
	@grep -E "^ir: |PSM-00(6|7)" $(TOP_BUILD)/logs/ir.log

top-ir: $(TOP_BUILD)/reports/power_sources.toml

# The routed top's drop as sign-off reads it (the lane as its abstract), from
# the power of a sign-off run's ir scripts: an analysis, not a sign-off. Copy
# build/signoff/xtc_top/ir elsewhere first, since every run empties it.
TOP_IR_WATTS ?= build/signoff/xtc_top/ir
TOP_IR_OUT   ?= $(TOP_BUILD)/ir_abstract
.PHONY: top-ir-abstract
top-ir-abstract: $(TOP_BUILD)/final.def scripts/ir_abstract.tcl scripts/ir_worst.py
	@rm -rf $(TOP_IR_OUT); pids=; for net in VDD VSS; do \
	  IR_DEF=$< IR_NET=$$net IR_OUT=$(TOP_IR_OUT) IR_WATTS=$(TOP_IR_WATTS)/$$net.tcl \
	  IR_LEFS="$(shell tclsh flow/common/libs.tcl LEF "$(TOP_FLAVOURS)") $(SRAM_LEF) $(abspath $(LANE_LEF))" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/ir_abstract.tcl \
	    > $(TOP_IR_OUT).$$net.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || { echo "top-ir-abstract: a run failed"; exit 1; }; done
	@grep -h "Percentage drop" $(TOP_IR_OUT).VDD.log $(TOP_IR_OUT).VSS.log
	$(PYTHON) scripts/ir_worst.py $(TOP_IR_OUT)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# One whole sign-off run at a time on the machine: the run waits while
# another one without --only or --early is going.
top-signoff: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(TOP_BUILD)/synth.v
	@while pgrep -af 'signoff[ ]run' | grep -v -e '--only' -e '--early' | grep -q .; do \
	  echo "top-signoff: another whole sign-off run is going, waiting"; sleep 60; \
	done
	signoff run signoff/xtc_top.toml

# ----------------------------------------------------------------------------
# Lane feeds
# ----------------------------------------------------------------------------
# The lane's sign-off feeds it where the top's M6 straps cross its supply
# pins, so the committed list follows the top's floorplan.
.PHONY: lane-feeds
lane-feeds: $(TOP_BUILD)/floorplan.def scripts/lane_feeds.py
	$(PYTHON) scripts/lane_feeds.py --top-def $< --lane-lef views/xtc_lane/xtc_lane.lef -o signoff/xtc_lane.feeds.toml
