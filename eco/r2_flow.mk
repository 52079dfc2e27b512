# -----------------------------------------------------------------------------
# r2_flow.mk : revision 2 ECO on release 1.1's final database
# -----------------------------------------------------------------------------
R2_FLOW     ?= build/r2/flow
R2_WORK      = $(R2_FLOW)/work
R2_STAMPS    = $(R2_FLOW)/stamps
R2_FINAL_DB  = $(R2_FLOW)/r2_final.odb
R2_GDS       = $(R2_FLOW)/baghlan_chip.gds
R2_SIGNOFF   = signoff/baghlan_r2.toml
R2_SIGNOFF_RUN ?= build/signoff/r2
R2_ROUNDS    = 3
R2_HOLD_STEPS = func:fast shift:fast func:slow shift:slow
R2_SYNTH_NETLIST = build/r2/synth/orfs/results/ihp-sg13g2/baghlan/base/1_2_yosys.v

r2_stamped = $(patsubst %,$(R2_STAMPS)/%.sum,$(1))

$(R2_STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D); sha256sum $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO's steps run at eight threads whatever FLOW_THREADS is, since the
# router's result follows the thread count.
R2_THREADS  = 8
R2_OPENROAD = FLOW_BUILD=$(R2_FLOW) FLOW_THREADS=$(R2_THREADS) R2_WORK=$(R2_WORK) \
  openroad -exit -no_init -no_splash
R2_RUN = $(R2_OPENROAD) eco/r2_eco.tcl >> $(R2_FLOW)/r2_eco.log 2>&1 || { tail -20 $(R2_FLOW)/r2_eco.log; exit 1; }

.PHONY: r2-logic r2-edit r2-early r2-route r2-repair r2-mend r2-final r2-gds r2-signoff r2-checks r2-pad-list r2-bench r2-views

# Logic
# The revision's logic is mapped on its own to the slow corner's cells,
# with the flow's own list of cells that are not used.
R2_LIBERTY = $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(R2_WORK)/r2_logic.cells: $(call r2_stamped,eco/r2_logic.sv eco/r2_cells.py)
	mkdir -p $(R2_WORK)
	yosys -q -p "read_slang eco/r2_logic.sv; synth -top r2_logic -flatten; \
	  abc -liberty $(R2_LIBERTY) -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1; \
	  opt_clean; tee -o $(R2_WORK)/r2_logic.stat stat -liberty $(R2_LIBERTY); write_json $(R2_WORK)/r2_logic.json"
	python3 eco/r2_cells.py $(R2_WORK)/r2_logic.json $@

r2-logic: $(R2_WORK)/r2_logic.cells

# Edit, route and repair
# The edit starts from a copy of release 1.1's final database, which stays
# as it is.
$(R2_FLOW)/r2_edit.odb: $(FLOW_BUILD)/13_final.odb $(R2_WORK)/r2_logic.cells $(call r2_stamped,eco/r2_eco.tcl)
	mkdir -p $(R2_WORK)
	rm -f $(R2_FLOW)/r2_eco.log $(R2_WORK)/touched.txt
	cp $(FLOW_BUILD)/13_final.odb $(R2_FLOW)/r1_final.odb
	R2_STEP=edit R2_CHAINS_IN=$(FLOW_BUILD)/scan_chains.txt FLOW_FROM=r1_final.odb FLOW_TO=r2_edit.odb $(R2_RUN)

# The repair steps: setup at the slow corner, then hold in each mode and
# corner of R2_HOLD_STEPS, from the database in $$from to r2_step.odb.
r2_repair_steps = \
	  R2_STEP=setup FLOW_FROM=$$from FLOW_TO=r2_step.odb $(R2_RUN); \
	  for hold in $(R2_HOLD_STEPS); do \
	    R2_STEP=hold FLOW_SDC=constraints/$${hold%:*}.sdc FLOW_CORNER=$${hold\#*:} FLOW_FROM=r2_step.odb \
	      FLOW_TO=r2_step.odb $(R2_RUN); \
	  done

# A first repair on the placement estimate, before the first detailed route,
# so that the rounds on the extraction start with little left to repair and
# each detailed route that they save (about 25 minutes) is not run.
$(R2_FLOW)/r2_early.odb: $(R2_FLOW)/r2_edit.odb
	echo "r2: repair on the placement estimate" >> $(R2_FLOW)/r2_eco.log; rm -f $(R2_WORK)/touched.txt
	from=r2_edit.odb; export R2_ESTIMATE=1; $(r2_repair_steps)
	mv $(R2_FLOW)/r2_step.odb $@

$(R2_FLOW)/r2_routed.odb: $(R2_FLOW)/r2_early.odb
	R2_STEP=route FLOW_FROM=r2_early.odb FLOW_TO=r2_routed.odb $(R2_RUN)

# Repair rounds as in release 1.1's post-route repair, on the nets that the
# revision opened only. Each round first mends, on the extraction, a release
# net that the new loads take over its capacitance or slew limit (the
# resizer sizes its own buffers on an estimate, and the net stays over the
# limit once routed), and extracts again if it did. The rounds stop when one
# touches no net.
$(R2_FLOW)/r2_repaired.odb: $(R2_FLOW)/r2_routed.odb
	cp $(R2_FLOW)/r2_routed.odb $(R2_FLOW)/r2_round.odb
	for round in $$(seq $(R2_ROUNDS)); do \
	  echo "r2: round $$round" >> $(R2_FLOW)/r2_eco.log; rm -f $(R2_WORK)/touched.txt $(R2_WORK)/mended.txt; \
	  R2_STEP=extract FLOW_FROM=r2_round.odb $(R2_RUN); \
	  R2_STEP=mend FLOW_FROM=r2_round.odb FLOW_TO=r2_mend.odb $(R2_RUN); \
	  if [ "$$(cat $(R2_WORK)/mended.txt)" -eq 0 ]; then \
	    from=r2_round.odb; \
	  else \
	    from=r2_mend.odb; R2_STEP=extract FLOW_FROM=r2_mend.odb $(R2_RUN); \
	  fi; \
	  $(r2_repair_steps); \
	  touched=$$(awk '{sum += $$3} END {print sum + 0}' $(R2_WORK)/touched.txt); \
	  echo "r2: round $$round touched $$touched nets" >> $(R2_FLOW)/r2_eco.log; \
	  [ "$$touched" -eq 0 ] && break; \
	  R2_STEP=route FLOW_FROM=r2_step.odb FLOW_TO=r2_round.odb $(R2_RUN); \
	done
	mv $(R2_FLOW)/r2_round.odb $@
	rm -f $(R2_FLOW)/r2_step.odb $(R2_FLOW)/r2_mend.odb

# The same mend on the last round's routing. With nothing to mend, the
# repaired database goes on as it is.
$(R2_FLOW)/r2_mended.odb: $(R2_FLOW)/r2_repaired.odb
	R2_STEP=extract FLOW_FROM=r2_repaired.odb $(R2_RUN)
	rm -f $(R2_WORK)/mended.txt
	R2_STEP=mend FLOW_FROM=r2_repaired.odb FLOW_TO=r2_mend.odb $(R2_RUN)
	if [ "$$(cat $(R2_WORK)/mended.txt)" -eq 0 ]; then \
	  echo "r2: nothing mended, no routing" >> $(R2_FLOW)/r2_eco.log; cp $(R2_FLOW)/r2_repaired.odb $@; \
	else \
	  R2_STEP=route FLOW_FROM=r2_mend.odb FLOW_TO=r2_mended.odb $(R2_RUN); \
	fi
	rm -f $(R2_FLOW)/r2_mend.odb

$(R2_FINAL_DB): $(R2_FLOW)/r2_mended.odb
	R2_STEP=final FLOW_FROM=r2_mended.odb $(R2_RUN)

r2-edit: $(R2_FLOW)/r2_edit.odb
r2-early: $(R2_FLOW)/r2_early.odb
r2-route: $(R2_FLOW)/r2_routed.odb
r2-repair: $(R2_FLOW)/r2_repaired.odb
r2-mend: $(R2_FLOW)/r2_mended.odb
r2-final: $(R2_FINAL_DB)

# GDS
# The release's merge, seal and fill rules run on the revision's folder.
# Its final database stands in for 13_final.odb, which make must not build
# there.
r2-gds: $(R2_FINAL_DB)
	$(MAKE) --no-print-directory FLOW_BUILD=$(R2_FLOW) -o $(R2_FLOW)/13_final.odb $(R2_GDS)

# -----------------------------------------------------------------------------
# Sign-off and checks
# -----------------------------------------------------------------------------
R2_SIGNOFF_THREADS ?= $(SIGNOFF_THREADS)
R2_SIGNOFF_FLAGS   ?=
R2_CHECK_BUILD      = build/checks/r2

r2-bench: r2-sources
	signoff run $(R2_SIGNOFF) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/r2_bench

# The revision's checks that read only its databases and netlists run beside
# its sign-off; those that read the sign-off run follow it.
R2_CHECK_MAKE = $(MAKE) --no-print-directory -k -o $(R2_NETLIST) -o $(R2_FLOW)/13_final.odb -o $(R2_FINAL_DB) \
  FLOW_BUILD=$(R2_FLOW) SYNTH_NETLIST=$(R2_NETLIST) FINAL_NETLIST=$(R2_FLOW)/final.v \
  SCAN_CHAINS=$(R2_FLOW)/scan_chains.txt SIGNOFF_RUN=$(R2_SIGNOFF_RUN) FINAL_DB=$(R2_FINAL_DB) \
  CLOCK_DB=$(R2_FINAL_DB) DESIGN_FILE=eco/design.json CHECK_BUILD=$(R2_CHECK_BUILD)

r2-signoff: r2-gds
	mkdir -p $(R2_CHECK_BUILD)
	status=0; \
	signoff run $(R2_SIGNOFF) -D flow=$(R2_FLOW) -D release=$(FLOW_BUILD) -j $(R2_SIGNOFF_THREADS) $(R2_SIGNOFF_FLAGS) \
	  --out $(R2_SIGNOFF_RUN) > $(R2_CHECK_BUILD)/signoff.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory -o $(FLOW_BUILD)/13_final.odb -o $(R2_NETLIST) r2-pad-list || status=1; \
	$(R2_CHECK_MAKE) checks-db || status=1; \
	wait $$run || status=1; \
	cat $(R2_CHECK_BUILD)/signoff.log; \
	$(R2_CHECK_MAKE) checks-run || status=1; \
	exit $$status

# The release's checks on the revision's database, netlists, chains and
# sign-off run, with its own RTL for the four-state check. Make builds
# neither release 1.1's flow nor the ECO in the revision's folder here.
r2-checks: r2-pad-list
	$(R2_CHECK_MAKE) checks

# The pinout is unchanged: the revision's pad list equals the committed one
# below its generated header.
r2-pad-list: r2-gds
	scripts/pad_list $(R2_FINAL_DB) $(R2_FLOW)/gds/sealed.gds --out $(R2_CHECK_BUILD)/pad_list.rst \
	  --work $(R2_CHECK_BUILD)/pad_list
	diff <(tail -n +6 doc/pad_list.rst) <(tail -n +6 $(R2_CHECK_BUILD)/pad_list.rst)
	echo "r2-pad-list: the pad list equals release 1.1's"

# Hand-off views of the revision, with the release's scripts and read-back
r2-views: r2-gds
	FLOW_FINAL=r2_final.odb $(MAKE) --no-print-directory -o $(R2_FLOW)/13_final.odb FLOW_BUILD=$(R2_FLOW) \
	  VIEWS_DIR=build/r2/views views-release
