# ============================================================================
# Makefile : Sourwood-XTC build, test and sign-off
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
THREADS     ?= 4
PYTHON      ?= python3

.PHONY: all FORCE
all: ci

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
# A stage depends on a stamp of its inputs' content, not on their dates.
STAMP = scripts/stamp.sh $@ $(filter-out FORCE,$^)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
include rtl/sources.mk

# ----------------------------------------------------------------------------
# Tools, flows and checks
# ----------------------------------------------------------------------------
include tools/tools.mk
-include flow/xtc_lane/xtc_lane.mk
-include flow/xtc_top/xtc_top.mk
-include tb/bench.mk
-include model/model.mk
