# ============================================================================
# handoff.mk : final-stage own checks on the hand-off views
# ============================================================================
# A fault's copy of the project holds none of sign-off's output folders, so
# the checks of the routed levels read the copies of sign-off's netlists and
# parasitics that make handoff leaves. Read this file before the Makefile, so
# that the checks' own settings give way to these.
FAULT_VIEWS := build/handoff

override FLAT_LANE_NETLIST := $(FAULT_VIEWS)/xtc_lane/xtc_lane.v
override FLAT_TOP_NETLIST  := $(FAULT_VIEWS)/xtc_top/xtc_top.v
override flat_spef          = $(FAULT_VIEWS)/$(1)/$(1)_$(2).spef
override SCAN_TOP_NETLIST  := $(FAULT_VIEWS)/xtc_top/xtc_top.v
override SCAN_LANE_NETLIST := $(FAULT_VIEWS)/xtc_lane/xtc_lane.v

# The hand-off rules copy from sign-off's folders. They are pointed at a
# folder of their own here, so that make takes the copies as they are.
override HANDOFF := build/handoff_rules_unused
