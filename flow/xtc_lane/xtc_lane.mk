# ============================================================================
# xtc_lane.mk : lane partition from RTL to placement
# ============================================================================
LANE_BUILD     := $(BUILD)/xtc_lane
LANE_SDC_FUNC  := constraints/xtc_lane.func.sdc
LANE_SDC_SHIFT := constraints/xtc_lane.shift.sdc
LANE_SDC       := constraints/xtc_lane.common.sdc $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT)
LANE_KIT       := flow/common/kit.tcl

.PHONY: lane-synth

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(LANE_BUILD)/synth.stamp: $(LANE_RTL) $(LANE_SDC) $(LANE_KIT) tools/synth.tcl tools/tools.mk FORCE
	@$(STAMP)

$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.stamp
	$(call synthesize,xtc_lane,$(LANE_RTL),$(LANE_SDC_FUNC),$(LANE_BUILD))
	@grep -E "FLOW-040" $(LANE_BUILD)/logs/synth.log || true

lane-synth: $(LANE_BUILD)/synth.v
