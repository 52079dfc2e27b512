# -----------------------------------------------------------------------------
# cases.mk : reference model self-check and test case files
# -----------------------------------------------------------------------------
PYTHON ?= python3

.PHONY: model-test cases cases-check cases-check-bad

model-test:
	$(PYTHON) model/baghlan_model.py --check

cases:
	$(PYTHON) model/generate_cases.py
	$(PYTHON) tb/generate_tb_cases.py
	$(PYTHON) tb/generate_ties_case.py

cases-check:
	$(PYTHON) model/generate_cases.py --check
	$(PYTHON) tb/generate_tb_cases.py --check
	$(PYTHON) tb/generate_ties_case.py --check

# A copy of the testbench cases with one expected word changed
cases-check-bad:
	rm -rf build/checks/tb_cases
	mkdir -p build/checks/tb_cases
	cp tests/cases/offset_step.*.hex build/checks/tb_cases/
	sed -i '2s/.*/ffff/' build/checks/tb_cases/offset_step.out.hex
	$(call expect_failure,build/checks/tb_cases_bad.log,tests/cases/tb_cases/expected.txt,\
	  $(PYTHON) tb/generate_tb_cases.py --check --out build/checks/tb_cases)
