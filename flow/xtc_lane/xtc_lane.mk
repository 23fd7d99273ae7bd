# ============================================================================
# xtc_lane.mk : lane partition from RTL to placement
# ============================================================================
LANE_BUILD     := $(BUILD)/xtc_lane
LANE_SDC_FUNC  := constraints/xtc_lane.func.sdc
LANE_SDC_SHIFT := constraints/xtc_lane.shift.sdc
LANE_SDC       := constraints/xtc_lane.common.sdc $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT)
LANE_KIT       := flow/common/kit.tcl
LANE_THREADS   := 4

.PHONY: lane-synth lane-floorplan lane-place lane-views lane-eqcheck lane-checks lane-floorplan-check lane-ci

# Every lane stage runs on four threads, whatever the caller asks, so that
# its results repeat exactly.
$(LANE_BUILD)/%: override THREADS := $(LANE_THREADS)
lane-%: override THREADS := $(LANE_THREADS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(LANE_BUILD)/synth.stamp: $(LANE_RTL) $(LANE_SDC) $(LANE_KIT) tools/synth.tcl tools/tools.mk FORCE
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

$(LANE_BUILD)/place.def: $(LANE_BUILD)/place.odb

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
$(LANE_BUILD)/place.png: export IMAGE_DEF := $(LANE_BUILD)/place.def
$(LANE_BUILD)/place.png: export IMAGE_PNG := $(LANE_BUILD)/place.png
$(LANE_BUILD)/place.png: $(LANE_BUILD)/place.def flow/xtc_lane/image.tcl
	$(call picture,flow/xtc_lane/image.tcl,$(LANE_BUILD)/logs/image.log)

# ----------------------------------------------------------------------------
# Abstract and timing views for the top
# ----------------------------------------------------------------------------
LANE_VIEW_CORNERS := SS TT FF

$(LANE_BUILD)/views/xtc_lane_%.lib: export VIEW_CORNER = $*
$(LANE_BUILD)/views/xtc_lane_%.lib: export VIEW_DB     = place
$(LANE_BUILD)/views/xtc_lane_%.lib: $(LANE_BUILD)/place.odb flow/xtc_lane/views.tcl
	$(call layout,flow/xtc_lane/views.tcl,$(LANE_BUILD)/logs/views_$*.log)

$(LANE_BUILD)/views/xtc_lane.lef: $(LANE_BUILD)/views/xtc_lane_SS.lib

lane-views: $(LANE_VIEW_CORNERS:%=$(LANE_BUILD)/views/xtc_lane_%.lib) $(LANE_BUILD)/views/xtc_lane.lef

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist
# ----------------------------------------------------------------------------
# The chains are stitched, scan_en is held at 0 and the scan outputs, tied
# low in the RTL, are taken off both sides.
$(LANE_BUILD)/place_no_scan_out.v: export NETLIST_DB = place
$(LANE_BUILD)/place_no_scan_out.v: $(LANE_BUILD)/place.odb flow/xtc_lane/netlist.tcl
	$(call layout,flow/xtc_lane/netlist.tcl,$(LANE_BUILD)/logs/netlist.log)

lane-eqcheck: $(LANE_BUILD)/place_no_scan_out.v
	$(EQ) $(LANE_BUILD)/eqcheck xtc_lane $< $(LANE_BUILD)/synth_stages \
	    scan_out "core_clk lane_clk scan_clk" "scan_en=0" $(LANE_RTL)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# Synthesis through placement, then the constraints of both modes, the
# placement and the supply nets, the floorplan and scan targets, and the
# equivalence of the placed netlist.
lane-checks-%: export CHECK_DB   = place.odb
lane-checks-%: export CHECK_MODE = $*
lane-checks-%: $(LANE_BUILD)/place.odb flow/xtc_lane/checks.tcl
	$(call layout,flow/xtc_lane/checks.tcl,$(LANE_BUILD)/logs/checks_$*.log)
	@grep -h "^checks:" $(LANE_BUILD)/logs/checks_$*.log

lane-checks: lane-checks-func lane-checks-shift

lane-floorplan-check: $(LANE_BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --flow flow/xtc_lane --report $(LANE_BUILD)/reports/floorplan_check.txt

lane-ci: lane-checks lane-floorplan-check lane-eqcheck lane-views
