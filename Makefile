# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points
# -----------------------------------------------------------------------------
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG = signoff/baghlan.toml
SIGNOFF_THREADS ?= 8
# Jobs of release 1.1's sign-off while revision 2's ECO runs beside it at
# eight threads, so that the two keep to the machine's 15 cores
SIGNOFF_BESIDE_THREADS ?= 7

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

# Revision 2
include eco/r2.mk
include eco/r2_flow.mk

# Hand-off views of release 1.1 and revision 2
.PHONY: views
views: views-release r2-views

# Sign-off of release 1.1 and revision 2
# Release 1.1 is built to its final database, and revision 2's sources and
# synthesis are made, one after the other. Release 1.1's GDS and sign-off
# (at SIGNOFF_BESIDE_THREADS jobs) then run beside revision 2's ECO and
# sign-off. The revision's make takes
# the release's final database and its own netlist as made, so that the two
# never check the same content stamps at once.
.PHONY: signoff
signoff: python-packages
	$(MAKE) --no-print-directory $(FLOW_BUILD)/13_final.odb r2-sources r2-synth
	mkdir -p $(R2_FLOW)
	status=0; \
	$(MAKE) --no-print-directory signoff-release SIGNOFF_THREADS=$(SIGNOFF_BESIDE_THREADS) & release=$$!; \
	$(MAKE) --no-print-directory -o $(FLOW_BUILD)/13_final.odb -o $(R2_NETLIST) r2-signoff \
	  > $(R2_FLOW)/signoff.log 2>&1 || status=1; \
	wait $$release || status=1; \
	cat $(R2_FLOW)/signoff.log; \
	exit $$status

early: $(FLOW_BUILD)/5_global.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_BUILD)/5_global.odb --out build/signoff/early

# Continuous integration
ci: model-test cases-check cases-check-bad bench mutants flow-ci early flow-check-global flow-check-bad \
  check-layers-placed r2-model-check r2-bench
