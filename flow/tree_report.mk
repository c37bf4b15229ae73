# Used beside the Makefile at the root, after tools/flow.mk (ORFS_RUN) and
# checks/checks.mk (CHECK_DIR, CHECK_THREADS, CHECK_TIMEOUT):
#   make -f Makefile -f flow/tree_report.mk tree-report REVISION=...

# CLOCK TREE REPORT
# Tree cells by type and level, leaves and sinks per leaf for free and gated
# sinks, insertion, skew and read-clock lead at the slow corner, and the
# tree's power at the typical corner, on the clock-tree database with
# estimated wires. The database is no prerequisite, so that the target never
# starts the flow.
TREE_MK     := $(lastword $(MAKEFILE_LIST))
TREE_DB     ?= $(RESULTS)/4_cts.odb
TREE_SPEF   ?=
TREE_DIR    ?= $(CHECK_DIR)/tree
TREE_REPORT ?= $(TREE_DIR)/tree_$(REVISION).txt

.PHONY: tree-report tree-report-selftest

tree-report:
	@test -s $(TREE_DB) || { echo "tree-report: $(TREE_DB) is missing" >&2; exit 1; }
	mkdir -p $(TREE_DIR)
	rm -f $(TREE_REPORT)
	TREE_DB=$(abspath $(TREE_DB)) TREE_SPEF=$(if $(TREE_SPEF),$(abspath $(TREE_SPEF))) TREE_SDC=$(abspath $(FLOW_SDC)) \
	  TREE_REPORT=$(TREE_REPORT) timeout $(CHECK_TIMEOUT) $(ORFS_RUN) NUM_CORES=$(CHECK_THREADS) LOG_DIR=$(TREE_DIR) \
	  RUN_SCRIPT=$(CURDIR)/flow/tree_report.tcl RUN_LOG_NAME_STEM=tree_$(REVISION) run > /dev/null 2>&1 \
	  || { tail -n 20 $(TREE_DIR)/tree_$(REVISION).log; exit 1; }
	grep -q '^TREE REPORT DONE' $(TREE_REPORT) || { cat $(TREE_REPORT); exit 1; }
	@for figure in 'core_clk cells' 'core_clk leaves [0-9]' 'core_clk insertion' 'chan_clk cells' \
	  'chan_clk leaves [0-9]' 'chan_clk insertion' 'power'; do \
	  grep -q "^TREE $$figure" $(TREE_REPORT) || { echo "tree-report: no figure $$figure" >&2; exit 1; }; \
	done
	grep -E '^TREE (core_clk|chan_clk) (cells|leaves [0-9]|insertion|read)|^TREE power' $(TREE_REPORT)

# The placed database has no tree, and the report must fail on it.
tree-report-selftest:
	mkdir -p $(TREE_DIR)
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(TREE_MK) tree-report \
	  TREE_DB=$(RESULTS)/3_place.odb TREE_DIR=$(TREE_DIR)/selftest > $(TREE_DIR)/selftest.log 2>&1; then \
	  echo "tree-report passed a database without a clock tree" >&2; exit 1; fi
	grep -m 1 'no clock tree' $(TREE_DIR)/selftest.log
	@echo "tree-report failed on the placed database"
