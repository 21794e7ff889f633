# ============================================================================
# model.mk : reference model tests and bench vectors
# ============================================================================

MODEL_PYTHON ?= python3
CASES_DIR    ?= tests/cases

.PHONY: model-test cases

# unittest keeps the tests free of packages beyond the standard library
model-test:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/gen_cases.py --out $(CASES_DIR)
