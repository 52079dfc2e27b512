# -----------------------------------------------------------------------------
# views.mk : hand-off views of the final layout
# -----------------------------------------------------------------------------
VIEWS_DIR     = build/views
VIEWS_LOGS    = $(VIEWS_DIR)/logs
VIEWS_MODES   = func:125 func:117 bist:125 bist:117 shift:
VIEWS_CORNERS = slow typical fast
VIEWS_GRADES  = 125 117

.PHONY: views-release

# Views
# One session for each mode and speed grade writes its SDC (shift mode has
# one for both grades), the 125 MHz func session the netlists and the
# abstract as well. One session for each corner writes its SPEF and timing
# model.
views-release: $(FINAL_GDS)
	mkdir -p $(VIEWS_LOGS)
	for view in $(VIEWS_MODES); do \
	  mode=$${view%:*}; grade=$${view#*:}; \
	  case $$grade in \
	    117) period=$(GRADE_PERIOD_117); bound=$(GRADE_BOUND_117) ;; \
	    *)   period=$(GRADE_PERIOD_125); bound=$(GRADE_BOUND_125) ;; \
	  esac; \
	  PERIOD=$$period CROSSING_BOUND=$$bound FLOW_MODE=$$mode FLOW_GRADE=$$grade FLOW_SDC=constraints/$$mode.sdc \
	    FLOW_VIEWS=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/mode_$$mode$$grade.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/mode_$$mode$$grade.log; exit 1; }; \
	done
	for corner in $(VIEWS_CORNERS); do \
	  FLOW_CORNER=$$corner FLOW_VIEWS=$(VIEWS_DIR) \
	    $(OPENROAD) flow/views_corner.tcl > $(VIEWS_LOGS)/corner_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/corner_$$corner.log; exit 1; }; \
	done
	cp $(FINAL_GDS) $(VIEWS_DIR)/baghlan_chip.gds

# Read-back
	FLOW_VIEWS=$(VIEWS_DIR) openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/views_read.tcl \
	  > $(VIEWS_LOGS)/read_abstract.log 2>&1 || { tail -20 $(VIEWS_LOGS)/read_abstract.log; exit 1; }
	FLOW_VIEWS=$(VIEWS_DIR) yosys -c flow/views_netlist.tcl \
	  > $(VIEWS_LOGS)/read_netlist.log 2>&1 || { tail -20 $(VIEWS_LOGS)/read_netlist.log; exit 1; }
	for corner in $(VIEWS_CORNERS); do \
	  for grade in $(VIEWS_GRADES); do \
	    FLOW_VIEWS=$(VIEWS_DIR) FLOW_CORNER=$$corner FLOW_GRADE=$$grade sta -no_init -no_splash -exit \
	      -threads $(FLOW_THREADS) flow/views_spef.tcl > $(VIEWS_LOGS)/read_spef_$$corner$$grade.log 2>&1 \
	      || { tail -20 $(VIEWS_LOGS)/read_spef_$$corner$$grade.log; exit 1; }; \
	  done; \
	done
	klayout -zz -rd views_dir=$(VIEWS_DIR) -r flow/views_gds.py \
	  > $(VIEWS_LOGS)/read_gds.log 2>&1 || { tail -20 $(VIEWS_LOGS)/read_gds.log; exit 1; }
	grep -h "^views:" $(VIEWS_LOGS)/*.log
