# ============================================================================
# xtc_lane.mk : lane partition from RTL to placement
# ============================================================================
LANE_BUILD     := $(BUILD)/xtc_lane
LANE_SDC_FUNC  := constraints/xtc_lane.func.sdc
LANE_SDC_SHIFT := constraints/xtc_lane.shift.sdc
LANE_SDC       := constraints/xtc_lane.common.sdc $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT)
LANE_KIT       := flow/common/kit.tcl

.PHONY: lane-synth lane-floorplan lane-place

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
                  flow/xtc_lane/pdn.tcl flow/xtc_lane/scan_swap.tcl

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

lane-place: $(LANE_BUILD)/place.odb
