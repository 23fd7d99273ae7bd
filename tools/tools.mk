# ============================================================================
# tools.mk : tool commands and their options
# ============================================================================
SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQ_TOOL    := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,SOURCES,SDC,DIR) writes DIR/synth.v, DIR/reports and
# the inner stages DIR/synth_stages. Set SYNTH_BLACKBOXES, SYNTH_MACRO_LIBS and
# SYNTH_MACRO_LEFS on the target for a level with macros or blocks.
SYNTH_EFFORT ?= medium

define synthesize
mkdir -p $(4)/logs $(4)/reports
SYNTH_TOP='$(1)' \
SYNTH_SOURCES='$(2)' \
SYNTH_SDC='$(3)' \
SYNTH_OUTPUT='$(4)/synth.v' \
SYNTH_REPORTS='$(4)/reports' \
SYNTH_STAGES='$(4)/synth_stages' \
SYNTH_THREADS='$(THREADS)' \
SYNTH_EFFORT='$(SYNTH_EFFORT)' \
SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
SYNTH_MACRO_LEFS='$(SYNTH_MACRO_LEFS)' \
EDA_NO_STAMP=1 \
$(SYNTH_TOOL) tools/synth.tcl > $(4)/logs/synth.log 2>&1 || { tail -30 $(4)/logs/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG) runs one flow script from the project root. The
# hooks file holds the router's own settings that OpenROAD lacks.
PNR_HOOKS := tools/laypnr_hooks.tcl

define layout
mkdir -p $(dir $(2))
FLOW_HOOKS='$(PNR_HOOKS)' THREADS='$(THREADS)' \
$(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# $(call layout_view,SCRIPT,LOG) runs a script whose outputs are committed,
# such as the lane's views: EDA_NO_STAMP keeps laypnr's own line, which
# names the tool, out of the files.
define layout_view
mkdir -p $(dir $(2))
EDA_NO_STAMP=1 FLOW_HOOKS='$(PNR_HOOKS)' THREADS='$(THREADS)' \
$(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# $(call picture,SCRIPT,LOG) renders a layout with OpenROAD's viewer.
define picture
mkdir -p $(dir $(2))
QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(EQ) DIR TOP NETLIST STAGES 'REMOVED PORTS' 'CLOCKS' 'CONSTANTS' SOURCES
# proves a netlist equal to its RTL with eqcheck, on the SS Liberty files.
EQ_WALL_S ?= 1200
EQ_LIBS   := $(shell tclsh flow/common/libs.tcl SS)
EQ         = EQ_LIBS='$(EQ_LIBS)' THREADS='$(THREADS)' EQ_WALL_S='$(EQ_WALL_S)' tools/equivalence.sh
