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
include flow/xtc_lane/xtc_lane.mk
include flow/xtc_top/xtc_top.mk
include tb/bench.mk
include model/model.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/pictures.mk
include scripts/phases.mk

# ----------------------------------------------------------------------------
# Sign-off groups run by CI
# ----------------------------------------------------------------------------
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage

.PHONY: ci ci-function-lane ci-function-top ci-early-lane ci-early-top

ci-function-top:
	signoff run signoff/xtc_top.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/ci/function_top

ci-function-lane:
	signoff run signoff/xtc_lane.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/ci/function_lane

ci-early-lane: $(BUILD)/xtc_lane/place.def
	signoff run signoff/xtc_lane.toml --early $< --out $(BUILD)/ci/early_lane

# CI does not route the lane, so the top is synthesized against the views of
# the placed lane.
ci-early-top: lane-place-views
	$(MAKE) --no-print-directory $(BUILD)/xtc_top/synth.v LANE_VIEWS=$(BUILD)/xtc_lane/place_views
	signoff run signoff/xtc_top.toml --early $(BUILD)/xtc_top/synth.v -D lane_views=$(BUILD)/xtc_lane/place_views \
	  --out $(BUILD)/ci/early_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh \
	  model=model-test \
	  function_top=ci-function-top \
	  function_lane=ci-function-lane \
	  lane_flow=lane-ci \
	  early_lane=ci-early-lane \
	  early_top=ci-early-top

# ----------------------------------------------------------------------------
# Sign-off of both levels from a clean build
# ----------------------------------------------------------------------------
# The lane first, since the top reads its views and its sign-off report. The
# views are a step of their own, so that the top's step, a make of its own,
# finds them when it reads its settings.
.PHONY: signoff own-checks-final
signoff:
	scripts/ci.sh \
	  lane=lane-signoff \
	  lane_views=lane-views \
	  top=top-signoff \
	  own_checks=own-checks-final

# The own checks read the final layouts and sign-off's parasitics here
own-checks-final:
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final
