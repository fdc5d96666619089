# ============================================================================
# model.mk
# Reference model checks and test case generation
# ============================================================================

MODEL_PYTHON ?= python3
CASE_DIR     := tests/cases

.PHONY: cases model-check

# Regenerate the committed test cases
cases:
	$(MODEL_PYTHON) model/gen_cases.py --out $(CASE_DIR)

# Emulated search at every COLUMNS against the direct formula and the cases,
# and the cases written afresh against the committed files
model-check:
	$(MODEL_PYTHON) model/check_model.py --cases $(CASE_DIR) --regenerate
