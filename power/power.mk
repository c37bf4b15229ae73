# Included by the Makefile at the repository root, after tools/flow.mk.

# SOURCES AND SYNTHESIS
# The low-power and grade revisions are built from the repository's RTL,
# design file and case files. The synthesis at core_clk's period is the
# one that make synth writes.
LOWPOWER_DIR    = $(BUILD_ROOT)/lowpower
LOWPOWER_DESIGN = design.json
LOWPOWER_RTL    = rtl/files.f

.PHONY: lowpower-synth

lowpower-synth:
	$(MAKE) --no-print-directory synth

# GATED NETLIST
# The low-power revisions start from the synthesis. Registers whose input
# cone holds them under a condition that a shared net gives get a clock
# gate on that net,
# in groups of at least CLOCK_GATE_MIN_BITS. The gates' test enables are
# tied low here and joined to scan_en by the scan step.
LP_DIR              = $(dir $(LP_NETLIST))
LP_SOURCE           = build/synth/tsync.v
CLOCK_GATE_MIN_BITS ?= 3
CLOCK_GATE_LIB      = $(IHP_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: lp-netlist

lp-netlist: $(LP_NETLIST)

# $(1) synthesized netlist, $(2) folder of the gated netlist; the target is
# the gated netlist.
define clock_gate_step
	mkdir -p $(2)
	python3 flow/clock_gates.py --netlist $(1) --liberty $(CLOCK_GATE_LIB) --min-bits $(CLOCK_GATE_MIN_BITS) \
	  --out $@.part --report $(2)/clock_gates.txt > $(2)/clock_gates.log 2>&1 \
	  || { tail -n 5 $(2)/clock_gates.log; exit 1; }
	head -n 12 $(2)/clock_gates.txt
	mv $@.part $@
endef

$(LP_NETLIST): $(LP_SOURCE) flow/clock_gates.py
	$(call clock_gate_step,$(LP_SOURCE),$(LP_DIR))

# SCAN SHIFT BEFORE PLACEMENT
# The chains of the swapped and stitched netlist shift through every clock
# gate before detailed placement starts. The reduced revision places the
# same netlist and does not run it again. The speed grade's base revision
# stitches its own.
ifneq ($(filter base_lp base_130,$(REVISION)),)
$(RESULTS)/3_place.odb: $(RESULTS)/scan_shift.ok

$(RESULTS)/scan_shift.ok: $(RESULTS)/3_3_place_gp.odb checks/scan_shift_tb.sv
	rm -f $@
	$(MAKE) --no-print-directory check-scan SCAN_CHECK_NETLIST=$(RESULTS)/tsync_scan.v \
	  SCAN_CHAIN_LIST=$(RESULTS)/scan_chains.txt CHECK_DIR=$(CHECK_DIR)/before_place_$(REVISION)
	touch $@
endif

# CLOCK TREE STOP
# A gate adds about 0.3 ns to its branch, so the tree is checked on the
# clock-tree database with estimated wires, and the run stops there above
# CTS_SKEW_STOP_NS, before routing.
CTS_SKEW_STOP_NS = 0.5

ifneq ($(LP_OF),)
$(RESULTS)/5_1_grt.odb: $(RESULTS)/clock_tree_cts.ok

$(RESULTS)/clock_tree_cts.ok: $(RESULTS)/4_cts.odb
	rm -f $@
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$< CLOCK_SPEF= SKEW_LIMIT_NS=$(CTS_SKEW_STOP_NS) \
	  CHECK_DIR=$(CHECK_DIR)/cts_$(REVISION)
	touch $@
endif

# SCAN STEP SELF-TEST
# The floorplan of base_lp again, with the clock gates left as synthesis
# tied them: the scan step must stop on their test enables.
SCAN_GATES_SELFTEST = $(abspath $(BUILD_ROOT))/checks/scan_gates_selftest

.PHONY: scan-gates-selftest

scan-gates-selftest:
	@test "$(REVISION)" = base_lp || { echo "scan-gates-selftest: run it with REVISION=base_lp" >&2; exit 1; }
	@test -s $(RESULTS)/1_synth.odb || { echo "scan-gates-selftest: $(RESULTS)/1_synth.odb is missing, make floorplan REVISION=base_lp writes it" >&2; exit 1; }
	rm -rf $(SCAN_GATES_SELFTEST)
	mkdir -p $(SCAN_GATES_SELFTEST)
	cp $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(SCAN_GATES_SELFTEST)/
	if $(ORFS) RESULTS_DIR=$(SCAN_GATES_SELFTEST) LOG_DIR=$(SCAN_GATES_SELFTEST) REPORTS_DIR=$(SCAN_GATES_SELFTEST) \
	  OBJECTS_DIR=$(SCAN_GATES_SELFTEST) SCAN_GATES_CONNECT=0 do-2_1_floorplan > $(SCAN_GATES_SELFTEST)/run.log 2>&1; then \
	  echo "scan-gates-selftest: the scan step passed clock gates with tied test enables" >&2; exit 1; fi
	grep -h 'FLW-0943' $(SCAN_GATES_SELFTEST)/*.log
	@echo "the scan step stopped on tied clock gate test enables"

# SAME ABSTRACT
# Outline, pins and supply feed of a grade revision against those of the
# low-power revision of the same outline (LP_RELEASE_OF_REVISION).
LP_CHECK_DIR = $(abspath $(BUILD_ROOT))/checks/lp

.PHONY: check-same-abstract check-same-abstract-selftest lp-checks

check-same-abstract:
	mkdir -p $(LP_CHECK_DIR)
	python3 checks/same_abstract.py --def $(BUILD_ROOT)/$(REVISION)/final.def \
	  --reference-def $(BUILD_ROOT)/$(LP_RELEASE_OF_$(REVISION))/final.def \
	  --feed signoff/$(REVISION).feed.toml --reference-feed signoff/$(LP_RELEASE_OF_$(REVISION)).feed.toml \
	  --report $(LP_CHECK_DIR)/same_abstract_$(REVISION).txt

# A pin moved in a copy of the DEF must fail the comparison.
check-same-abstract-selftest:
	mkdir -p $(LP_CHECK_DIR)/selftest
	python3 tests/cases/move_pin.py $(BUILD_ROOT)/$(REVISION)/final.def smp_valid 1200 > $(LP_CHECK_DIR)/selftest/moved_pin.def
	if python3 checks/same_abstract.py --def $(LP_CHECK_DIR)/selftest/moved_pin.def \
	  --reference-def $(BUILD_ROOT)/$(LP_RELEASE_OF_$(REVISION))/final.def \
	  --feed signoff/$(REVISION).feed.toml --reference-feed signoff/$(LP_RELEASE_OF_$(REVISION)).feed.toml \
	  --report $(LP_CHECK_DIR)/selftest/same_abstract.txt > /dev/null; then \
	  echo "check-same-abstract passed a DEF with a moved pin" >&2; exit 1; fi
	grep 'changed smp_valid' $(LP_CHECK_DIR)/selftest/same_abstract.txt

# PROJECT CHECKS ON THE LOW-POWER REVISIONS
# The checks on the low-power layouts, the RTL and the gated netlist, with
# base_lp's scan chains.
lp-checks:
	status=0; \
	$(MAKE) --no-print-directory lp-equiv || status=1; \
	$(MAKE) --no-print-directory lp-equiv-selftest || status=1; \
	$(MAKE) --no-print-directory scan-gates-selftest REVISION=base_lp || status=1; \
	for revision in $(LP_REVISIONS); do \
	  $(MAKE) --no-print-directory check-scan REVISION=$$revision CHECK_DIR=$(LP_CHECK_DIR)/$$revision \
	    SCAN_CHAIN_LIST=$(BUILD_ROOT)/base_lp/results/scan_chains.txt || status=1; \
	done; \
	$(MAKE) --no-print-directory -k check-utilization check-latency check-xreset check-xreset-netlist check-pins \
	  REVISION=base_lp CHECK_DIR=$(LP_CHECK_DIR) \
	  UTIL_DB=$(BUILD_ROOT)/reduced_lp/results/6_final.odb XRESET_NETLIST=$(LP_NETLIST) \
	  SCAN_CHAIN_LIST=$(BUILD_ROOT)/base_lp/results/scan_chains.txt \
	  PIN_DEF_BASE=$(BUILD_ROOT)/base_lp/final.def PIN_DEF_REDUCED=$(BUILD_ROOT)/reduced_lp/final.def \
	  PIN_LIST_BASE=$(BUILD_ROOT)/base_lp/results/tsync_pins.txt \
	  PIN_LIST_REDUCED=$(BUILD_ROOT)/reduced_lp/results/tsync_pins.txt || status=1; \
	exit $$status

include tools/lp_equiv.mk

# CLOCK GATING PATHS
# The worst setup and hold check at the enables of the clock gates, on the
# final layout with the sign-off's parasitics, at the slow and fast corners.
GATING_DIR = $(LP_CHECK_DIR)/gating_$(REVISION)

.PHONY: report-gating

# $(1) corner, $(2) parasitics
define gating_paths
	GATING_CORNER=$(1) GATING_DB=$(RESULTS)/6_final.odb GATING_SDC=$(abspath $(FLOW_SDC)) \
	  GATING_SPEF=$(abspath $(BUILD_ROOT))/signoff/tsync-$(REVISION)/parasitics/$(2).spef \
	  GATING_REPORT=$(GATING_DIR)/gating_$(1).txt timeout $(CHECK_TIMEOUT) $(ORFS_RUN) NUM_CORES=$(CHECK_THREADS) \
	  LOG_DIR=$(GATING_DIR) REPORTS_DIR=$(GATING_DIR) OBJECTS_DIR=$(GATING_DIR) \
	  RUN_SCRIPT=$(CURDIR)/power/report_gating.tcl RUN_LOG_NAME_STEM=gating_$(1) run > /dev/null 2>&1 \
	  || { tail -n 20 $(GATING_DIR)/gating_$(1).log; exit 1; }
endef

report-gating:
	mkdir -p $(GATING_DIR)
	$(call gating_paths,slow,slow_1p08V_125C)
	$(call gating_paths,fast,fast_1p32V_m40C)
	cat $(GATING_DIR)/gating_slow.txt $(GATING_DIR)/gating_fast.txt
