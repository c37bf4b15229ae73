# Included by the Makefile at the repository root, which declares handoff.

# HAND-OFF VIEWS
# laypnr writes the abstract, the netlist and the timing views from the
# final database, each in a session of flow/handoff.tcl. The GDS, the SPEF
# and the SDC are copies. Nothing here rebuilds the layout.
HANDOFF_DIR     ?= $(abspath $(RUN_DIR))/handoff
HANDOFF_WORK     = $(abspath $(HANDOFF_DIR))/work
HANDOFF_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_TIMEOUT ?= 900
HANDOFF_INPUTS   = $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef $(RUN_DIR)/final.gds $(FLOW_SDC)
HANDOFF_VIEWS    = tsync.gds tsync.lef tsync.v tsync.spef tsync.sdc $(HANDOFF_CORNERS:%=tsync_%.lib)

# laypnr's write_sdc names the slow library in every set_driving_cell line.
# All of them are dropped for the timing views, because write_timing_model
# counts the clock port's driver into every arc, and the slow library is not
# loaded at the other corners.
HANDOFF_DRIVERS = ^set_driving_cell 

# A session warns (LPN-0006) that write_timing_model leaves out exceptions
# with -to. Those in the constraints all end at synchronizer first stages
# or leave the sidecar registers, inside the block, so no port arc depends
# on them.

# $(1) view: abstract, check or a corner
define run_handoff
	HANDOFF_VIEW=$(1) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_DB=$(RESULTS)/6_final.odb HANDOFF_SDC=$(HANDOFF_WORK)/timing_model.sdc \
	  HANDOFF_SPEF=$(RESULTS)/6_final.spef \
	  timeout $(HANDOFF_TIMEOUT) $(ORFS_RUN) \
	  LOG_DIR=$(HANDOFF_WORK) REPORTS_DIR=$(HANDOFF_WORK) OBJECTS_DIR=$(HANDOFF_WORK) \
	  RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=$(1) run > /dev/null 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1).log; echo "handoff: the $(1) session failed" >&2; exit 1; }
endef

.PHONY: handoff-views handoff-check

handoff-views:
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing, make final REVISION=$(REVISION) builds it" >&2; exit 1; }; \
	done
	rm -rf $(HANDOFF_WORK) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	mkdir -p $(HANDOFF_WORK)
	cp $(RUN_DIR)/final.gds $(HANDOFF_DIR)/tsync.gds
	cp $(RESULTS)/6_final.spef $(HANDOFF_DIR)/tsync.spef
	cp $(FLOW_SDC) $(HANDOFF_DIR)/tsync.sdc
	grep -v -E '$(HANDOFF_DRIVERS)' $(RESULTS)/6_final.sdc > $(HANDOFF_WORK)/timing_model.sdc
	$(call run_handoff,abstract)
	$(call run_handoff,slow_1p08V_125C)
	$(call run_handoff,typ_1p20V_25C)
	$(call run_handoff,fast_1p32V_m40C)

# READ-BACK
# The views are read again in a fresh session, from the hand-off folder
# alone. STA-1647 is the timer's warning for a SPEF pin that the netlist
# lacks.
handoff-check:
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $(HANDOFF_DIR)/$$view is missing or empty" >&2; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  for arc in setup_rising hold_rising rising_edge max_clock_tree_path; do \
	    grep -q "timing_type : $$arc;" $(HANDOFF_DIR)/tsync_$$corner.lib \
	      || { echo "handoff: tsync_$$corner.lib has no $$arc arc" >&2; exit 1; }; \
	  done; \
	done
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/check.log
	$(call run_handoff,check)
	@if grep -E 'STA-1647|$(SDC_UNMATCHED)' $(HANDOFF_WORK)/check.log | head -5 | grep .; then \
	  echo "handoff: the SPEF or the SDC names objects that the netlist lacks" >&2; exit 1; fi
	@grep -q '^HANDOFF CHECK PASS' $(HANDOFF_WORK)/check.log || { echo "handoff: no verdict in check.log" >&2; exit 1; }
	@grep '^HANDOFF ' $(HANDOFF_WORK)/check.log
