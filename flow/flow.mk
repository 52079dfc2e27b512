# -----------------------------------------------------------------------------
# flow.mk : make rules of the physical flow through placement
# -----------------------------------------------------------------------------
FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 8
FLOW_RESULTS  = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/baghlan/base
FLOW_NETLIST  = $(FLOW_RESULTS)/1_2_yosys.v
FLOW_SOURCES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_CONSTRAINTS = $(wildcard constraints/*.sdc)

KIT_VIEWS    = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_2P_VIEW = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
  KIT_STUBS=$(CURDIR)/$(FLOW_BUILD)/kit_stubs.v \
  NUM_CORES=$(FLOW_THREADS)

OPENROAD = FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$(FLOW_NETLIST) \
  openroad -exit -no_init -no_splash

.PHONY: flow-synth flow-floorplan flow-place flow-timing flow-ci flow-check flow-check-global \
  flow-check-bad flow-picture flow-clean

# Views
# The kit's 1P SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a
# library whose unit is the pF, which stops repair_design (RSZ-0169). The flow
# reads a copy with 0.064 pF.
SRAM_1P_LIB = RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

$(FLOW_BUILD)/views/$(SRAM_1P_LIB): $(KIT_VIEWS)/lib/$(SRAM_1P_LIB)
	mkdir -p $(dir $@)
	sed 's/max_capacitance  *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# Synthesis
$(FLOW_BUILD)/kit_stubs.v:
	mkdir -p $(FLOW_BUILD)
	yosys -q -p "read_liberty -lib \
	  $(KIT_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	  $(SRAM_2P_VIEW)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_verilog -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v; \
	  write_verilog -blackboxes $@"

$(FLOW_NETLIST): $(FLOW_BUILD)/kit_stubs.v flow/config.mk flow/synth_macros.tcl $(FLOW_SOURCES) $(wildcard design.json)
	$(ORFS) $(CURDIR)/$@ > $(FLOW_BUILD)/synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/synth.log; exit 1)

flow-synth: $(FLOW_NETLIST)

# Stages
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_NETLIST) $(FLOW_BUILD)/views/$(SRAM_1P_LIB) flow/floorplan.tcl flow/common.tcl $(FLOW_CONSTRAINTS)
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_BUILD)/1_floorplan.log 2>&1 || (tail -20 $(FLOW_BUILD)/1_floorplan.log; exit 1)

$(FLOW_BUILD)/2_macros.odb: $(FLOW_BUILD)/1_floorplan.odb flow/macros.tcl
	$(OPENROAD) flow/macros.tcl > $(FLOW_BUILD)/2_macros.log 2>&1 || (tail -20 $(FLOW_BUILD)/2_macros.log; exit 1)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_macros.odb flow/scan.tcl
	$(OPENROAD) flow/scan.tcl > $(FLOW_BUILD)/3_scan.log 2>&1 || (tail -20 $(FLOW_BUILD)/3_scan.log; exit 1)

$(FLOW_BUILD)/4_grid.odb: $(FLOW_BUILD)/3_scan.odb flow/grid.tcl
	$(OPENROAD) flow/grid.tcl > $(FLOW_BUILD)/4_grid.log 2>&1 || (tail -20 $(FLOW_BUILD)/4_grid.log; exit 1)

$(FLOW_BUILD)/5_global.odb: $(FLOW_BUILD)/4_grid.odb flow/global_place.tcl
	$(OPENROAD) flow/global_place.tcl > $(FLOW_BUILD)/5_global.log 2>&1 || (tail -20 $(FLOW_BUILD)/5_global.log; exit 1)

$(FLOW_BUILD)/6_placed.odb: $(FLOW_BUILD)/5_global.odb flow/detail_place.tcl
	$(OPENROAD) flow/detail_place.tcl > $(FLOW_BUILD)/6_placed.log 2>&1 || (tail -20 $(FLOW_BUILD)/6_placed.log; exit 1)

flow-floorplan: $(FLOW_BUILD)/4_grid.odb
flow-place: $(FLOW_BUILD)/6_placed.odb

# Reports and checks
flow-timing: $(FLOW_BUILD)/6_placed.odb flow/timing.tcl
	$(OPENROAD) flow/timing.tcl 2>&1 | tee $(FLOW_BUILD)/timing.log

# CI runs the flow through global placement and audits it in every mode.
flow-ci: $(FLOW_BUILD)/5_global.odb flow/audit.tcl
	failed=0; \
	for mode in func shift bist; do \
	  FLOW_ODB=5_global.odb FLOW_MODE=$$mode $(OPENROAD) flow/audit.tcl > $(FLOW_BUILD)/audit_$$mode.log 2>&1 \
	    || failed=1; \
	  grep "^audit:" $(FLOW_BUILD)/audit_$$mode.log; \
	done; \
	exit $$failed

flow-check: $(FLOW_BUILD)/6_placed.odb
	scripts/check_floorplan $(FLOW_BUILD)/6_placed.odb

flow-check-global: $(FLOW_BUILD)/5_global.odb
	scripts/check_floorplan $(FLOW_BUILD)/5_global.odb

# The check must fail on a database with known faults, each of them reported.
FLOORPLAN_CASE = tests/cases/floorplan

flow-check-bad: $(FLOW_BUILD)/5_global.odb $(FLOORPLAN_CASE)/bad_floorplan.tcl $(FLOORPLAN_CASE)/expected.txt
	FLOORPLAN_GOOD=$(FLOW_BUILD)/5_global.odb FLOORPLAN_BAD=$(FLOW_BUILD)/bad_floorplan.odb \
	  openroad -exit -no_init -no_splash $(FLOORPLAN_CASE)/bad_floorplan.tcl > $(FLOW_BUILD)/bad_floorplan.log 2>&1
	if scripts/check_floorplan $(FLOW_BUILD)/bad_floorplan.odb > $(FLOW_BUILD)/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a faulty database"; exit 1; fi
	while read -r line; do \
	  grep -qF -- "$$line" $(FLOW_BUILD)/check_bad.log || { echo "not reported: $$line"; exit 1; }; \
	done < $(FLOORPLAN_CASE)/expected.txt
	echo "check_floorplan failed on the faulty database as expected"

flow-picture: $(FLOW_BUILD)/6_placed.odb flow/picture.tcl flow/picture.py
	FLOW_ODB=6_placed.odb FLOW_SHAPES=$(FLOW_BUILD)/placed_shapes.txt $(OPENROAD) flow/picture.tcl \
	  > $(FLOW_BUILD)/picture.log 2>&1
	klayout -zz -rd shapes_file=$(FLOW_BUILD)/placed_shapes.txt -rd png_file=runs/placed.png -r flow/picture.py \
	  >> $(FLOW_BUILD)/picture.log 2>&1

flow-clean:
	rm -rf $(FLOW_BUILD)
