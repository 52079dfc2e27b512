# -----------------------------------------------------------------------------
# cases.mk : reference model self-check and test case files
# -----------------------------------------------------------------------------
PYTHON ?= python3

.PHONY: model-test cases cases-check

model-test:
	$(PYTHON) model/baghlan_model.py --check

cases:
	$(PYTHON) model/generate_cases.py

cases-check:
	$(PYTHON) model/generate_cases.py --check
