# ============================================================================
# handoff.mk : hand-off views for the octal integrator
# ============================================================================
HANDOFF         := $(BUILD)/handoff
HANDOFF_LANE    := $(HANDOFF)/xtc_lane
HANDOFF_TOP     := $(HANDOFF)/xtc_top
HANDOFF_LOGS    := $(HANDOFF)/logs
HANDOFF_SIGNOFF := build/signoff
HANDOFF_VIEWS   := $(BUILD)/xtc_lane/views
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_THREADS := 2

HANDOFF_SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

.PHONY: handoff handoff-lane handoff-top handoff-clean lane-views-copy

$(HANDOFF)/%: override THREADS := $(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Sign-off records
# ----------------------------------------------------------------------------
# Every view is taken from the layouts that a whole sign-off run judged. The
# record is rewritten only when a judged file or the verdict changes, and the
# copies below follow it, so make never rebuilds a layout from here. The
# lane's abstract and timing views are inputs of the top's run.
HANDOFF_LANE_JUDGED := $(BUILD)/xtc_lane/final.gds $(BUILD)/xtc_lane/final.def \
                       constraints/xtc_lane.func.sdc constraints/xtc_lane.shift.sdc
HANDOFF_TOP_JUDGED  := $(BUILD)/xtc_top/final.gds $(BUILD)/xtc_top/final.def \
                       $(HANDOFF_VIEWS)/xtc_lane.lef $(HANDOFF_CORNERS:%=$(HANDOFF_VIEWS)/xtc_lane_%.lib) \
                       constraints/xtc_top.func.sdc constraints/xtc_top.shift.sdc

$(HANDOFF_LANE)/signoff.txt: $(HANDOFF_SIGNOFF)/xtc_lane/report.json scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py judged --report $< --out $@ $(HANDOFF_LANE_JUDGED)

$(HANDOFF_TOP)/signoff.txt: $(HANDOFF_SIGNOFF)/xtc_top/report.json scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py judged --report $< --out $@ $(HANDOFF_TOP_JUDGED)

# ----------------------------------------------------------------------------
# Layouts, netlists and parasitics
# ----------------------------------------------------------------------------
# The netlists are the ones that sign-off wrote from the final layouts and
# timed with its own parasitics, so their names match the SPEF files.
$(HANDOFF_LANE)/xtc_lane.gds: $(HANDOFF_LANE)/signoff.txt
	cp $(BUILD)/xtc_lane/final.gds $@

$(HANDOFF_TOP)/xtc_top.gds: $(HANDOFF_TOP)/signoff.txt
	cp $(BUILD)/xtc_top/final.gds $@

$(HANDOFF_LANE)/xtc_lane.v: $(HANDOFF_SIGNOFF)/xtc_lane/layout/final.v $(HANDOFF_LANE)/signoff.txt
	cp $< $@

$(HANDOFF_TOP)/xtc_top.v: $(HANDOFF_SIGNOFF)/xtc_top/layout/final.v $(HANDOFF_TOP)/signoff.txt
	cp $< $@

$(HANDOFF_LANE)/xtc_lane_%.spef: $(HANDOFF_SIGNOFF)/xtc_lane/parasitics/%.spef $(HANDOFF_LANE)/signoff.txt
	cp $< $@

$(HANDOFF_TOP)/xtc_top_%.spef: $(HANDOFF_SIGNOFF)/xtc_top/parasitics/%.spef $(HANDOFF_TOP)/signoff.txt
	cp $< $@

# ----------------------------------------------------------------------------
# Lane abstract and timing views
# ----------------------------------------------------------------------------
$(HANDOFF_LANE)/xtc_lane.lef: $(HANDOFF_TOP)/signoff.txt
	cp $(HANDOFF_VIEWS)/xtc_lane.lef $@

$(HANDOFF_LANE)/xtc_lane_%.lib: $(HANDOFF_TOP)/signoff.txt
	cp $(HANDOFF_VIEWS)/xtc_lane_$*.lib $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each mode is read on the judged netlist and parasitics at every corner and
# written out again, with the port delays resolved against the built trees.
# A file that still sources another or calls sign-off's SDC helper, or whose
# delays count from no register, is removed.
HANDOFF_SDC_SCRIPTS := scripts/handoff_sdc.tcl flow/common/session.tcl flow/common/kit.tcl
HANDOFF_SDC_BANNED  := (^|[;[])[[:space:]]*source[[:space:]]|at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff

define handoff_sdc_check
@if grep -v '^#' $(1) | grep -nE '$(HANDOFF_SDC_BANNED)'; then \
  echo "handoff: $(1) still sources a file or calls sign-off's SDC helper"; rm -f $(1); exit 1; \
fi
@grep -q -- '-reference_pin' $(1) || { echo "handoff: no port delay of $(1) counts from a register"; rm -f $(1); exit 1; }
endef

$(HANDOFF_LANE)/xtc_lane.%.sdc: export HANDOFF_LEVEL      = xtc_lane
$(HANDOFF_LANE)/xtc_lane.%.sdc: export HANDOFF_MODE       = $*
$(HANDOFF_LANE)/xtc_lane.%.sdc: export HANDOFF_NETLIST    = $(HANDOFF_SIGNOFF)/xtc_lane/layout/final.v
$(HANDOFF_LANE)/xtc_lane.%.sdc: export HANDOFF_PARASITICS = $(HANDOFF_SIGNOFF)/xtc_lane/parasitics
$(HANDOFF_LANE)/xtc_lane.%.sdc: export HANDOFF_SDC        = $@
$(HANDOFF_LANE)/xtc_lane.%.sdc: $(HANDOFF_LANE)/signoff.txt $(HANDOFF_SDC_SCRIPTS) $(LANE_SDC)
	@rm -f $@
	$(call layout,scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/xtc_lane.$*.sdc.log)
	$(call handoff_sdc_check,$@)

$(HANDOFF_TOP)/xtc_top.%.sdc: export HANDOFF_LEVEL      = xtc_top
$(HANDOFF_TOP)/xtc_top.%.sdc: export HANDOFF_MODE       = $*
$(HANDOFF_TOP)/xtc_top.%.sdc: export HANDOFF_NETLIST    = $(HANDOFF_SIGNOFF)/xtc_top/layout/final.v
$(HANDOFF_TOP)/xtc_top.%.sdc: export HANDOFF_PARASITICS = $(HANDOFF_SIGNOFF)/xtc_top/parasitics
$(HANDOFF_TOP)/xtc_top.%.sdc: export HANDOFF_SDC        = $@
$(HANDOFF_TOP)/xtc_top.%.sdc: export TOP_BUILD          = $(BUILD)/xtc_top
$(HANDOFF_TOP)/xtc_top.%.sdc: export LANE_LEF           = $(HANDOFF_VIEWS)/xtc_lane.lef
$(HANDOFF_TOP)/xtc_top.%.sdc: export LANE_LIB           = $(HANDOFF_VIEWS)/xtc_lane_SS.lib
$(HANDOFF_TOP)/xtc_top.%.sdc: $(HANDOFF_TOP)/signoff.txt $(HANDOFF_SDC_SCRIPTS) flow/xtc_top/design.tcl $(TOP_SDC)
	@rm -f $@
	$(call layout,scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/xtc_top.$*.sdc.log)
	$(call handoff_sdc_check,$@)

# ----------------------------------------------------------------------------
# Pin placement
# ----------------------------------------------------------------------------
$(HANDOFF_LANE)/xtc_lane_pins.tsv: export HANDOFF_DEF  = $(BUILD)/xtc_lane/final.def
$(HANDOFF_LANE)/xtc_lane_pins.tsv: export HANDOFF_PINS = $@
$(HANDOFF_LANE)/xtc_lane_pins.tsv: $(HANDOFF_LANE)/signoff.txt scripts/handoff_pins.tcl
	$(call layout,scripts/handoff_pins.tcl,$(HANDOFF_LOGS)/xtc_lane_pins.log)

$(HANDOFF_TOP)/xtc_top_pins.tsv: export HANDOFF_DEF  = $(BUILD)/xtc_top/final.def
$(HANDOFF_TOP)/xtc_top_pins.tsv: export HANDOFF_LEFS = $(HANDOFF_SRAM_LEF) $(HANDOFF_VIEWS)/xtc_lane.lef
$(HANDOFF_TOP)/xtc_top_pins.tsv: export HANDOFF_PINS = $@
$(HANDOFF_TOP)/xtc_top_pins.tsv: $(HANDOFF_TOP)/signoff.txt scripts/handoff_pins.tcl
	$(call layout,scripts/handoff_pins.tcl,$(HANDOFF_LOGS)/xtc_top_pins.log)

# ----------------------------------------------------------------------------
# Capture table and manifest
# ----------------------------------------------------------------------------
$(HANDOFF)/capture_table.rst: doc/capture_table.rst
	@mkdir -p $(dir $@)
	cp $< $@

HANDOFF_LANE_FILES := $(HANDOFF_LANE)/signoff.txt $(HANDOFF_LANE)/xtc_lane.gds $(HANDOFF_LANE)/xtc_lane.v \
                      $(HANDOFF_CORNERS:%=$(HANDOFF_LANE)/xtc_lane_%.spef) \
                      $(HANDOFF_MODES:%=$(HANDOFF_LANE)/xtc_lane.%.sdc) \
                      $(HANDOFF_LANE)/xtc_lane.lef $(HANDOFF_CORNERS:%=$(HANDOFF_LANE)/xtc_lane_%.lib) \
                      $(HANDOFF_LANE)/xtc_lane_pins.tsv
HANDOFF_TOP_FILES  := $(HANDOFF_TOP)/signoff.txt $(HANDOFF_TOP)/xtc_top.gds $(HANDOFF_TOP)/xtc_top.v \
                      $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/xtc_top_%.spef) \
                      $(HANDOFF_MODES:%=$(HANDOFF_TOP)/xtc_top.%.sdc) \
                      $(HANDOFF_TOP)/xtc_top_pins.tsv
HANDOFF_FILES      := $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF)/capture_table.rst

# Rewritten on every call, since the checkout's state is part of it
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	@rm -f $@
	$(PYTHON) scripts/handoff_manifest.py manifest --folder $(HANDOFF) --out $@ $(HANDOFF_FILES)

handoff: $(HANDOFF)/MANIFEST.tsv

handoff-lane: $(HANDOFF_LANE_FILES)

handoff-top: $(HANDOFF_TOP_FILES)

handoff-clean:
	rm -rf $(HANDOFF)

# ----------------------------------------------------------------------------
# Committed lane views
# ----------------------------------------------------------------------------
# The top's sign-off holds the copies in views/xtc_lane equal to the built
# views (its [[rebuilt]] entries), so they are copied again after every new
# final lane.
LANE_VIEWS_COMMITTED := views/xtc_lane

lane-views-copy: lane-views
	cp $(LANE_BUILD)/views/xtc_lane.lef $(LANE_VIEW_CORNERS:%=$(LANE_BUILD)/views/xtc_lane_%.lib) $(LANE_VIEWS_COMMITTED)/
