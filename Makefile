# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points
# -----------------------------------------------------------------------------
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG = signoff/baghlan.toml
SIGNOFF_THREADS ?= 8

.PHONY: all ci bench mutants early python-packages

# Python packages that the project imports (NumPy by the reference model, the
# calibration and the supply scripts, matplotlib by the supply maps of `make
# signoff`); each one that python3 cannot import is installed from PyPI
PYTHON_PACKAGES = numpy matplotlib

all: bench flow-place

python-packages:
	@for package in $(PYTHON_PACKAGES); do \
	  python3 -c "import $$package" 2>/dev/null && continue; \
	  echo "python-packages: installing $$package"; \
	  python3 -m pip install --quiet $$package || exit 1; \
	  python3 -c "import $$package" || exit 1; \
	done

# Function
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/mutants

include tests/cases/cases.mk

# Physical flow
include flow/flow.mk
include flow/views.mk

# Project checks
include scripts/checks.mk
include scripts/handoff.mk

# Hand-off views
.PHONY: views
views: views-release

# Sign-off
# The chip is built to its GDS first. The stricter antenna reading (four
# threads, about half an hour) then runs beside the whole sign-off, the
# project's checks and the supply maps, and the pad list is compared with the
# committed pinout. Every part runs to its end, and the target fails if any
# part failed.
.PHONY: signoff
signoff: python-packages
	$(MAKE) --no-print-directory $(FINAL_GDS)
	mkdir -p $(CHECK_BUILD)
	status=0; \
	$(MAKE) --no-print-directory -o $(FINAL_GDS) check-antenna-strict > $(CHECK_BUILD)/antenna_strict.log 2>&1 & antenna=$$!; \
	$(MAKE) --no-print-directory -o $(FINAL_GDS) signoff-release || status=1; \
	$(MAKE) --no-print-directory -o $(FINAL_GDS) pad-list-check || status=1; \
	wait $$antenna || status=1; \
	cat $(CHECK_BUILD)/antenna_strict.log; \
	exit $$status

early: $(FLOW_BUILD)/5_global.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_BUILD)/5_global.odb --out build/signoff/early

# Continuous integration
ci: model-test cases-check cases-check-bad bench mutants flow-ci early flow-check-global flow-check-bad \
  check-layers-placed
