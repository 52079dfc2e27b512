# -----------------------------------------------------------------------------
# handoff.mk : pad list of the final layout and its failing input
# -----------------------------------------------------------------------------
FLOW_BUILD    ?= build/flow
HANDOFF_BUILD ?= build/handoff_pads
PAD_DB        ?= $(FLOW_BUILD)/13_final.odb
PAD_GDS       ?= $(FLOW_BUILD)/gds/sealed.gds
PAD_CASE       = tests/cases/pad_list
PAD_REFERENCE ?= doc/pad_list.rst

.PHONY: pad-list pad-list-check pad-list-bad

pad-list:
	scripts/pad_list $(PAD_DB) $(PAD_GDS) --out doc/pad_list.rst --work $(HANDOFF_BUILD)/pad_list

# The pinout is release 1.1's: the pad list of the final layout must equal
# the committed one below its generated header.
pad-list-check:
	scripts/pad_list $(PAD_DB) $(PAD_GDS) --out $(HANDOFF_BUILD)/pad_list.rst --work $(HANDOFF_BUILD)/pad_list
	diff <(tail -n +6 $(PAD_REFERENCE)) <(tail -n +6 $(HANDOFF_BUILD)/pad_list.rst)
	echo "pad-list-check: the pad list equals the committed pinout"

# Two west pads swapped, a north VSS pad turned into an IOVSS pad
pad-list-bad:
	mkdir -p $(HANDOFF_BUILD)/pad_list_bad
	PAD_GOOD=$(PAD_DB) PAD_BAD=$(HANDOFF_BUILD)/pad_list_bad/bad_pads.odb \
	  openroad -exit -no_init -no_splash $(PAD_CASE)/bad_pads.tcl > $(HANDOFF_BUILD)/pad_list_bad/bad_pads.log 2>&1 \
	  || { tail -20 $(HANDOFF_BUILD)/pad_list_bad/bad_pads.log; exit 1; }
	$(call expect_failure,$(HANDOFF_BUILD)/pad_list_bad.log,$(PAD_CASE)/expected.txt,\
	  scripts/pad_list $(HANDOFF_BUILD)/pad_list_bad/bad_pads.odb $(PAD_GDS) --work $(HANDOFF_BUILD)/pad_list_bad)
