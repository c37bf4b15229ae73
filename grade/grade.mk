# Included by the Makefile at the repository root, after power/power.mk.

# SPEED GRADE
# The grade is the low-power design at 130 MHz: the RTL synthesized at
# core_clk's new period, the same clock-gate step, and the outlines, pins
# and supply feed of base_lp and reduced_lp. The grade's constraints differ
# from the release's in that period alone, and are generated from them.
GRADE_PERIOD_NS = 7.692
GRADE_SDC       = constraints/tsync_130.sdc
GRADE_DEFINES  ?=
GRADE_SYNTH_DIR = $(LOWPOWER_DIR)/synth_130
GRADE_NETLIST   = $(BUILD_ROOT)/lp_130/tsync.v
GRADE_DESIGN    = $(LOWPOWER_DIR)/design_130.json
GRADE_REVISIONS = base_130 reduced_130

.PHONY: grade-source grade-synth grade-netlist grade-sdc-check

$(GRADE_SDC): constraints/tsync.sdc constraints/grade_sdc.py
	python3 constraints/grade_sdc.py --sdc $< --period $(GRADE_PERIOD_NS) --output $@

# The committed constraints must be those that the generator writes now.
grade-sdc-check:
	mkdir -p $(BUILD_ROOT)/checks
	python3 constraints/grade_sdc.py --sdc constraints/tsync.sdc --period $(GRADE_PERIOD_NS) \
	  --output $(BUILD_ROOT)/checks/tsync_130.sdc
	cmp $(BUILD_ROOT)/checks/tsync_130.sdc $(GRADE_SDC)
	diff constraints/tsync.sdc $(GRADE_SDC) | grep '^[<>]' | tee $(BUILD_ROOT)/checks/tsync_130.diff
	test "$$(grep -c '^[<>]' $(BUILD_ROOT)/checks/tsync_130.diff)" = 3

# The design file at the grade's period, the synthesis at that period and
# the gated netlist.
grade-source: $(GRADE_DESIGN)

$(GRADE_DESIGN): design.json grade/design_file.py $(GRADE_SDC)
	mkdir -p $(dir $@)
	python3 grade/design_file.py --output $@ --period core_clk=$(GRADE_PERIOD_NS) \
	  --sdc $(GRADE_SDC) $(addprefix --define ,$(subst $(comma), ,$(GRADE_DEFINES)))

comma := ,

grade-synth: $(GRADE_SDC)
	$(MAKE) --no-print-directory synth RTL_LIST=$(LOWPOWER_RTL) SYNTH_DIR=$(GRADE_SYNTH_DIR) \
	  SYNTH_SDC=$(GRADE_SDC) SYNTH_DEFINES=$(GRADE_DEFINES)
	$(MAKE) --no-print-directory grade-netlist

grade-netlist: $(GRADE_NETLIST)

$(GRADE_NETLIST): $(GRADE_SYNTH_DIR)/tsync.v flow/clock_gates.py
	$(call clock_gate_step,$(GRADE_SYNTH_DIR)/tsync.v,$(dir $(GRADE_NETLIST)))

# SAME ABSTRACT
# The grade keeps release 2.0's outline, pins and supply feed.
LP_RELEASE_OF_base_130    = base_lp
LP_RELEASE_OF_reduced_130 = reduced_lp
GRADE_CHECK_DIR           = $(abspath $(BUILD_ROOT))/checks/grade

# PROJECT CHECKS ON THE SPEED GRADE
# The low-power revisions' checks on the grade's layouts and netlists, with
# base_130's scan chains and the grade's constraints.
.PHONY: grade-checks

grade-checks:
	status=0; \
	$(MAKE) --no-print-directory grade-sdc-check || status=1; \
	$(MAKE) --no-print-directory grade-equiv || status=1; \
	for revision in $(GRADE_REVISIONS); do \
	  $(MAKE) --no-print-directory check-scan REVISION=$$revision CHECK_DIR=$(GRADE_CHECK_DIR)/$$revision \
	    SCAN_CHAIN_LIST=$(BUILD_ROOT)/base_130/results/scan_chains.txt || status=1; \
	  $(MAKE) --no-print-directory check-same-abstract REVISION=$$revision LP_CHECK_DIR=$(GRADE_CHECK_DIR) || status=1; \
	done; \
	$(MAKE) --no-print-directory -k check-utilization check-latency check-xreset check-xreset-netlist check-pins \
	  REVISION=base_130 CHECK_DIR=$(GRADE_CHECK_DIR) \
	  UTIL_DB=$(BUILD_ROOT)/reduced_130/results/6_final.odb XRESET_NETLIST=$(GRADE_NETLIST) \
	  SCAN_CHAIN_LIST=$(BUILD_ROOT)/base_130/results/scan_chains.txt \
	  PIN_DEF_BASE=$(BUILD_ROOT)/base_130/final.def PIN_DEF_REDUCED=$(BUILD_ROOT)/reduced_130/final.def \
	  PIN_LIST_BASE=$(BUILD_ROOT)/base_130/results/tsync_pins.txt \
	  PIN_LIST_REDUCED=$(BUILD_ROOT)/reduced_130/results/tsync_pins.txt || status=1; \
	exit $$status

# PATH CLASSES
# The worst setup path of each class at the slow corner and the worst hold
# at the fast one, with the SRAM clock pins' arrivals, on a stage's
# database: CLASSES_STAGE=6_final reads the sign-off's parasitics of each
# corner once the sign-off has run, and the flow's extraction before that;
# an earlier stage takes the flow's estimate.
CLASSES_STAGE ?= 6_final
CLASSES_DIR    = $(abspath $(BUILD_ROOT))/checks/classes_$(REVISION)
SIGNOFF_SPEF   = $(abspath $(BUILD_ROOT))/signoff/tsync-$(REVISION)/parasitics/$(1).spef
classes_spef   = $(if $(filter 6_final,$(CLASSES_STAGE)),$(firstword $(wildcard $(call SIGNOFF_SPEF,$(1))) $(RESULTS)/6_final.spef))

.PHONY: report-classes

# $(1) corner, $(2) corner's parasitics name
define classes_session
	CLASSES_CORNER=$(1) CLASSES_DB=$(RESULTS)/$(CLASSES_STAGE).odb CLASSES_SDC=$(abspath $(FLOW_SDC)) \
	  CLASSES_SPEF=$(call classes_spef,$(2)) CLASSES_REPORT=$(CLASSES_DIR)/$(CLASSES_STAGE)_$(1).txt \
	  timeout $(CHECK_TIMEOUT) $(ORFS_RUN) NUM_CORES=$(CHECK_THREADS) \
	  LOG_DIR=$(CLASSES_DIR) REPORTS_DIR=$(CLASSES_DIR) OBJECTS_DIR=$(CLASSES_DIR) \
	  RUN_SCRIPT=$(CURDIR)/grade/report_classes.tcl RUN_LOG_NAME_STEM=classes_$(CLASSES_STAGE)_$(1) run > /dev/null 2>&1 \
	  || { tail -n 20 $(CLASSES_DIR)/classes_$(CLASSES_STAGE)_$(1).log; exit 1; }
endef

report-classes:
	mkdir -p $(CLASSES_DIR)
	@echo "parasitics: slow $(or $(call classes_spef,slow_1p08V_125C),estimated) fast $(or $(call classes_spef,fast_1p32V_m40C),estimated)"
	$(call classes_session,slow,slow_1p08V_125C)
	$(call classes_session,fast,fast_1p32V_m40C)
	grep -c '^CLASS' $(CLASSES_DIR)/$(CLASSES_STAGE)_slow.txt
