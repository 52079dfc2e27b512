# -----------------------------------------------------------------------------
# cases.mk : reference model self-check and test case files
# -----------------------------------------------------------------------------
PYTHON ?= python3

.PHONY: model-check cases cases-check

model-check:
	$(PYTHON) model/baghlan_model.py --check

cases:
	$(PYTHON) model/generate_cases.py

cases-check:
	$(PYTHON) model/generate_cases.py --check
