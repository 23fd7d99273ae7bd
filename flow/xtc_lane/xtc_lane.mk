# ============================================================================
# xtc_lane.mk : lane partition from RTL to placement
# ============================================================================
LANE_BUILD     := $(BUILD)/xtc_lane
LANE_SDC_FUNC  := constraints/xtc_lane.func.sdc
LANE_SDC_SHIFT := constraints/xtc_lane.shift.sdc
LANE_SDC       := constraints/xtc_lane.common.sdc $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT)
LANE_KIT       := flow/common/kit.tcl
LANE_THREADS   := 4

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-place-views \
        lane-congestion lane-signoff lane-equivalence lane-checks lane-floorplan-check lane-ci

# Every lane stage runs on four threads, whatever the caller asks, so that
# its results repeat exactly.
$(LANE_BUILD)/%: override THREADS := $(LANE_THREADS)
lane-%: override THREADS := $(LANE_THREADS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(LANE_BUILD)/synth.stamp: $(LANE_RTL) constraints/xtc_lane.common.sdc $(LANE_SDC_FUNC) $(LANE_KIT) tools/synth.tcl tools/tools.mk FORCE
	@$(STAMP)

$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.stamp
	$(call synthesize,xtc_lane,$(LANE_RTL),$(LANE_SDC_FUNC),$(LANE_BUILD))
	@grep -E "FLOW-040" $(LANE_BUILD)/logs/synth.log || true

lane-synth: $(LANE_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export LANE_BUILD

LANE_SESSION   := $(LANE_KIT) flow/common/session.tcl $(PNR_HOOKS)
LANE_FLOORPLAN := flow/xtc_lane/floorplan.tcl flow/xtc_lane/pins.tcl flow/xtc_lane/xtc_lane.south.pins \
                  flow/xtc_lane/pdn.tcl flow/xtc_lane/scan_swap.tcl flow/xtc_lane/regions.tcl

$(LANE_BUILD)/floorplan.stamp: $(LANE_SESSION) $(LANE_FLOORPLAN) $(LANE_SDC_FUNC) FORCE
	@$(STAMP)

$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/synth.v $(LANE_BUILD)/floorplan.stamp
	$(call layout,flow/xtc_lane/floorplan.tcl,$(LANE_BUILD)/logs/floorplan.log)
	@grep -E "^floorplan:" $(LANE_BUILD)/logs/floorplan.log

lane-floorplan: $(LANE_BUILD)/floorplan.odb

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
$(LANE_BUILD)/scan.stamp: $(LANE_SESSION) flow/xtc_lane/scan_stitch.tcl $(LANE_SDC_FUNC) FORCE
	@$(STAMP)

$(LANE_BUILD)/scan.odb: $(LANE_BUILD)/floorplan.odb $(LANE_BUILD)/scan.stamp
	$(call layout,flow/xtc_lane/scan_stitch.tcl,$(LANE_BUILD)/logs/scan.log)
	@grep -E "^scan_stitch:" $(LANE_BUILD)/logs/scan.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(LANE_BUILD)/place.stamp: $(LANE_SESSION) flow/xtc_lane/place.tcl flow/xtc_lane/report.tcl $(LANE_SDC_FUNC) FORCE
	@$(STAMP)

$(LANE_BUILD)/place.odb: $(LANE_BUILD)/scan.odb $(LANE_BUILD)/place.stamp
	$(call layout,flow/xtc_lane/place.tcl,$(LANE_BUILD)/logs/place.log)
	@grep -E "^place:" $(LANE_BUILD)/logs/place.log

lane-place: $(LANE_BUILD)/place.odb $(LANE_BUILD)/place.png

$(LANE_BUILD)/place.def: $(LANE_BUILD)/place.odb ;

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------
LANE_TIMING := flow/xtc_lane/timing.tcl flow/xtc_lane/report.tcl $(LANE_SDC)

$(LANE_BUILD)/cts.stamp: $(LANE_SESSION) flow/xtc_lane/cts.tcl $(LANE_TIMING) FORCE
	@$(STAMP)

$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/place.odb $(LANE_BUILD)/cts.stamp
	$(call layout,flow/xtc_lane/cts.tcl,$(LANE_BUILD)/logs/cts.log)
	@grep -E "^cts: " $(LANE_BUILD)/logs/cts.log

lane-cts: $(LANE_BUILD)/cts.odb

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
$(LANE_BUILD)/grt.stamp: $(LANE_SESSION) flow/xtc_lane/grt.tcl $(LANE_TIMING) FORCE
	@$(STAMP)

$(LANE_BUILD)/grt.odb: $(LANE_BUILD)/cts.odb $(LANE_BUILD)/grt.stamp
	$(call layout,flow/xtc_lane/grt.tcl,$(LANE_BUILD)/logs/grt.log)
	@grep -E "^grt: " $(LANE_BUILD)/logs/grt.log

# Demand over the lane from the route guides, with the tracks' pitches
lane-congestion: $(LANE_BUILD)/grt.odb flow/common/congestion_map.py
	$(PYTHON) flow/common/congestion_map.py --guides $(LANE_BUILD)/reports/grt.guide \
	    --pitch M2=0.039 M3=0.036 M4=0.048 M5=0.048 --png $(LANE_BUILD)/reports/grt_congestion.png

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
$(LANE_BUILD)/route.stamp: $(LANE_SESSION) flow/xtc_lane/route.tcl flow/xtc_lane/fill.tcl FORCE
	@$(STAMP)

$(LANE_BUILD)/route.odb: $(LANE_BUILD)/grt.odb $(LANE_BUILD)/route.stamp
	$(call layout,flow/xtc_lane/route.tcl,$(LANE_BUILD)/logs/route.log)
	@grep -E "DRT-0199|violations" $(LANE_BUILD)/logs/route.log | tail -3

lane-route: $(LANE_BUILD)/route.odb

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# The repair and final stages extract in OpenROAD, with the vias' resistance
# (flow/common/extraction.tcl), and the views read the final stage's SPEF.
LANE_EXTRACTION := flow/common/extraction.tcl flow/common/rcx.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl

$(LANE_BUILD)/eco.stamp: $(LANE_SESSION) flow/xtc_lane/eco.tcl flow/xtc_lane/fill.tcl $(LANE_TIMING) $(LANE_EXTRACTION) FORCE
	@$(STAMP)

$(LANE_BUILD)/eco.odb: $(LANE_BUILD)/route.odb $(LANE_BUILD)/eco.stamp
	$(call layout,flow/xtc_lane/eco.tcl,$(LANE_BUILD)/logs/eco.log)
	@grep -E "^eco_start: (SS|FF|shift)|DRT-0199" $(LANE_BUILD)/logs/eco.log | tail -5

# ----------------------------------------------------------------------------
# Final database, extracted timing, GDS and picture
# ----------------------------------------------------------------------------
LANE_FINAL_FROM := eco
LANE_FLAVOURS   := R L SL
LAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)

$(LANE_BUILD)/final.stamp: $(LANE_SESSION) flow/xtc_lane/final.tcl $(LANE_TIMING) $(LANE_EXTRACTION) FORCE
	@$(STAMP)

$(LANE_BUILD)/final.odb: export FINAL_FROM = $(LANE_FINAL_FROM)
$(LANE_BUILD)/final.odb: $(LANE_BUILD)/$(LANE_FINAL_FROM).odb $(LANE_BUILD)/final.stamp
	$(call layout,flow/xtc_lane/final.tcl,$(LANE_BUILD)/logs/final.log)
	@grep -E "^final: " $(LANE_BUILD)/logs/final.log

$(LANE_BUILD)/final.def $(LANE_BUILD)/final.spef: $(LANE_BUILD)/final.odb ;

$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.def flow/common/gds_merge.py
	$(LAYOUT_PYTHON) flow/common/gds_merge.py --lyt $(shell tclsh flow/common/libs.tcl LYT) \
	    --lef $(shell tclsh flow/common/libs.tcl LEF "$(LANE_FLAVOURS)") \
	    --gds $(shell tclsh flow/common/libs.tcl GDS "$(LANE_FLAVOURS)") \
	    --def $< --out $@ > $(LANE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(LANE_BUILD)/logs/gds.log; exit 1; }
	@cat $(LANE_BUILD)/logs/gds.log

lane-final: $(LANE_BUILD)/final.gds $(LANE_BUILD)/final.png

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(LANE_BUILD)/%.png: export IMAGE_DEF = $(LANE_BUILD)/$*.def
$(LANE_BUILD)/%.png: export IMAGE_PNG = $(LANE_BUILD)/$*.png
$(LANE_BUILD)/%.png: export IMAGE_FLAVOURS = $(LANE_FLAVOURS)
$(LANE_BUILD)/%.png: $(LANE_BUILD)/%.def flow/xtc_lane/image.tcl
	$(call picture,flow/xtc_lane/image.tcl,$(LANE_BUILD)/logs/image_$*.log)

# ----------------------------------------------------------------------------
# Abstract and timing views for the top
# ----------------------------------------------------------------------------
# The top reads the views of the final lane. CI writes the same views from
# the placed lane into a folder of their own, as a check of the flow.
LANE_VIEW_CORNERS := SS TT FF

$(LANE_BUILD)/views/xtc_lane_%.lib: export VIEW_CORNER = $*
$(LANE_BUILD)/views/xtc_lane_%.lib: export VIEW_DB     = final
$(LANE_BUILD)/views/xtc_lane_%.lib: export VIEW_DIR    = views
$(LANE_BUILD)/views/xtc_lane_%.lib: $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.spef flow/xtc_lane/views.tcl $(LANE_SDC)
	$(call layout_view,flow/xtc_lane/views.tcl,$(LANE_BUILD)/logs/views_$*.log)

$(LANE_BUILD)/views/xtc_lane.abstract.lef: $(LANE_BUILD)/views/xtc_lane_SS.lib ;

# The supply wires of the top's trunk band over the lane row, track by track
# in flow/xtc_top/trunk_band.tsv (scripts/trunk_band.py), which the top's grid
# builds. The abstract gives each M5 supply stripe a shape for each wire that
# crosses it, so that a solver draws the lane's current along the stripe, not
# at its middle; lane_feeds.py fails if the top's wires and these shapes
# disagree.
LANE_TRUNK_BAND := flow/xtc_top/trunk_band.tsv

# The three 0.288 um straps that the top's grid builder adds over the lane
# row (flow/xtc_top/pdn.tcl), above the lane's origin
LANE_GRID_STRAPS := VSS=50.706 VDD=52.114 VSS=57.810

$(LANE_BUILD)/place_views/xtc_lane.abstract.lef: $(LANE_BUILD)/place_views/xtc_lane_SS.lib ;

$(LANE_BUILD)/%/xtc_lane.lef: $(LANE_BUILD)/%/xtc_lane.abstract.lef scripts/lane_abstract.py $(LANE_TRUNK_BAND)
	$(PYTHON) scripts/lane_abstract.py $< -o $@ --band $(LANE_TRUNK_BAND) $(LANE_GRID_STRAPS:%=--strap %)

lane-views: $(LANE_VIEW_CORNERS:%=$(LANE_BUILD)/views/xtc_lane_%.lib) $(LANE_BUILD)/views/xtc_lane.lef

$(LANE_BUILD)/place_views/xtc_lane_%.lib: export VIEW_CORNER = $*
$(LANE_BUILD)/place_views/xtc_lane_%.lib: export VIEW_DB     = place
$(LANE_BUILD)/place_views/xtc_lane_%.lib: export VIEW_DIR    = place_views
$(LANE_BUILD)/place_views/xtc_lane_%.lib: $(LANE_BUILD)/place.odb flow/xtc_lane/views.tcl $(LANE_SDC)
	$(call layout,flow/xtc_lane/views.tcl,$(LANE_BUILD)/logs/place_views_$*.log)

lane-place-views: $(LANE_VIEW_CORNERS:%=$(LANE_BUILD)/place_views/xtc_lane_%.lib) $(LANE_BUILD)/place_views/xtc_lane.lef

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# A whole run of the sign-off command on the final lane.
lane-signoff: $(LANE_BUILD)/final.gds $(LANE_BUILD)/final.def $(LANE_BUILD)/synth.v
	@while pgrep -af 'signoff[ ]run' | grep -v -e '--only' -e '--early' | grep -q .; do \
	  echo "lane-signoff: another whole sign-off run is going, waiting"; sleep 60; \
	done
	signoff run signoff/xtc_lane.toml

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist
# ----------------------------------------------------------------------------
# The chains are stitched, scan_en is held at 0 and the scan outputs, tied
# low in the RTL, are taken off both sides.
$(LANE_BUILD)/place_no_scan_out.v: export NETLIST_DB = place
$(LANE_BUILD)/place_no_scan_out.v: $(LANE_BUILD)/place.odb flow/xtc_lane/netlist.tcl
	$(call layout,flow/xtc_lane/netlist.tcl,$(LANE_BUILD)/logs/netlist.log)

lane-equivalence: $(LANE_BUILD)/place_no_scan_out.v
	$(EQ) $(LANE_BUILD)/equivalence xtc_lane $< $(LANE_BUILD)/synth_stages \
	    scan_out "core_clk lane_clk scan_clk" "scan_en=0" $(LANE_RTL)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# Synthesis through placement, then the constraints of both modes, the
# placement and the supply nets, the floorplan and scan targets, and the
# equivalence of the placed netlist.
lane-checks-%: export CHECK_DB   = place.odb
lane-checks-%: export CHECK_MODE = $*
lane-checks-%: $(LANE_BUILD)/place.odb flow/xtc_lane/checks.tcl $(LANE_SDC)
	$(call layout,flow/xtc_lane/checks.tcl,$(LANE_BUILD)/logs/checks_$*.log)
	@grep -h "^checks:" $(LANE_BUILD)/logs/checks_$*.log

lane-checks: lane-checks-func lane-checks-shift

lane-floorplan-check: $(LANE_BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --flow flow/xtc_lane --report $(LANE_BUILD)/reports/floorplan_check.txt

lane-ci: lane-checks lane-floorplan-check lane-equivalence lane-place-views
