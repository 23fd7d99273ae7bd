# ============================================================================
# model.mk : reference model checks and generated test cases
# ============================================================================
MODEL_BUILD := $(BUILD)/model

.PHONY: cases model-test

# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# ----------------------------------------------------------------------------
# Model checks
# ----------------------------------------------------------------------------
model-test:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) -m pytest -q -p no:cacheprovider --basetemp=$(MODEL_BUILD)/pytest model/test_model.py
