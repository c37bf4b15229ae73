# KIT AND FLOW
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

REVISION ?= base_lp
THREADS  ?= 8

BUILD_ROOT ?= build
RUN_DIR     = $(BUILD_ROOT)/$(REVISION)
RESULTS     = $(abspath $(RUN_DIR))/results
LOGS        = $(abspath $(RUN_DIR))/logs
REPORTS     = $(abspath $(RUN_DIR))/reports
OBJECTS     = $(abspath $(RUN_DIR))/objects

# NETLIST
FLOW_SDC ?= constraints/tsync.sdc
# The low-power revisions place the gated synthesis in the two outlines and
# stitch it once, in base_lp; reduced_lp places base_lp's scan-inserted
# netlist and never stitches again. The speed grade does the same with the
# gated synthesis at 130 MHz, stitched in base_130. LP_OF names the outline
# whose floorplan, pins and settings a revision takes.
LP_NETLIST = $(BUILD_ROOT)/lp/tsync.v
ifeq ($(REVISION),base_lp)
LP_OF        := base
NETLIST      ?= $(LP_NETLIST)
SCAN_NETLIST ?= $(RUN_DIR)/results/tsync_scan.v
else ifeq ($(REVISION),reduced_lp)
LP_OF        := reduced
NETLIST      ?= $(BUILD_ROOT)/base_lp/results/tsync_scan.v
SCAN_NETLIST ?= $(NETLIST)
else ifeq ($(REVISION),base_130)
LP_OF        := base
GRADE        := 130
NETLIST      ?= $(BUILD_ROOT)/lp_130/tsync.v
SCAN_NETLIST ?= $(RUN_DIR)/results/tsync_scan.v
else ifeq ($(REVISION),reduced_130)
LP_OF        := reduced
GRADE        := 130
NETLIST      ?= $(BUILD_ROOT)/base_130/results/tsync_scan.v
SCAN_NETLIST ?= $(NETLIST)
else
$(error REVISION must be base_lp, reduced_lp, base_130 or reduced_130)
endif

# The speed grade's constraints differ from the release's in core_clk's
# period alone.
ifneq ($(GRADE),)
FLOW_SDC := constraints/tsync_$(GRADE).sdc
endif

# The outline whose floorplan, pins and settings a revision keeps.
FLOW_REVISION = $(LP_OF)

FLOORPLAN_SCRIPTS = flow/config.mk flow/floorplan_start.tcl flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl
PLACE_SCRIPTS     = flow/spare_cells.tcl flow/scan_stitch.tcl
FLOORPLAN_SCRIPTS += flow/scan_gates.tcl

.PHONY: all synth floorplan global-place place cts global-route route final report-place report-route check check-floorplan check-selftest eqcheck-place early picture ci clean
.PHONY: signoff signoff-base_lp signoff-reduced_lp signoff-base_130 signoff-reduced_130 signoff-quick record-pictures ci-signoff

all: place

# SYNTHESIS
ifeq ($(wildcard tools/synth.mk),)
synth:
	@echo "tools/synth.mk is missing, so synthesis cannot run" >&2; exit 1
else
include tools/synth.mk
endif

include tools/flow.mk
include power/power.mk
include tools/power.mk
include grade/grade.mk

# PROJECT CHECKS
include tools/checks.mk
include checks/checks.mk
include power/power_count.mk
include tools/power_count.mk

# LAYOUT STAGES
floorplan: $(RESULTS)/2_floorplan.odb

global-place: $(RESULTS)/3_3_place_gp.odb

place: $(RESULTS)/3_place.odb

cts: $(RESULTS)/4_cts.odb

global-route: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

# The files that sign-off reads for this revision.
final: $(RUN_DIR)/final.def $(RUN_DIR)/final.gds

$(RUN_DIR)/final.def: $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.def $@

# METAL FILL
# The flow's GDS gets fill in its top cell on every layer that the kit's
# density rules cover, TopMetal2 only between the chip's strap channels.
PYTHON_EXE ?= python3
FILL_ARGS   = --chip-straps $(CHIP_STRAP_OFFSET_UM) $(CHIP_STRAP_PITCH_UM) $(CHIP_STRAP_WIDTH_UM) $(CHIP_STRAP_CLEARANCE_UM)

$(RUN_DIR)/final.gds: $(RESULTS)/6_final.gds flow/metal_fill.py flow/chip_grid.mk
	rm -f $@ $@.part
	$(PYTHON_EXE) flow/metal_fill.py --gds $< --top tsync --out $@.part $(FILL_ARGS) \
	  --report $(REPORTS)/fill_density.txt > $(LOGS)/metal_fill.log 2>&1 || { tail -n 5 $(LOGS)/metal_fill.log; exit 1; }
	mv $@.part $@

# CHECKS
check: $(RESULTS)/3_3_place_gp.odb
	$(call run_layout_checks,$(RESULTS)/3_3_place_gp.odb,$(REPORTS)/layout_checks.txt)
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(RESULTS)/3_3_place_gp.def

CHECK_DEF ?= $(RESULTS)/3_place.def
# A reduced revision keeps the chains of the base revision of its grade and
# must keep its west, south and east pins.
STITCHED = base_$(or $(GRADE),lp)
PINNED   = $(REVISION)
ifeq ($(FLOW_REVISION),reduced)
BASE_PINS = --base-pins $(BUILD_ROOT)/$(STITCHED)/results/tsync_pins.txt $(if $(wildcard $(BUILD_ROOT)/$(STITCHED)/final.def),--base-def $(BUILD_ROOT)/$(STITCHED)/final.def)
endif
check-floorplan:
	python3 flow/checks/check_floorplan.py --def $(CHECK_DEF) --config flow/config.mk \
	  --revision $(FLOW_REVISION) --chains $(BUILD_ROOT)/$(STITCHED)/results/scan_chains.txt \
	  --pins $(BUILD_ROOT)/$(PINNED)/results/tsync_pins.txt $(BASE_PINS) --report $(REPORTS)/floorplan_check.txt

# Each check must be seen to fail: a sample pin moved into the north strip,
# in a reduced revision a die edge one row further north, and a constraint
# that names a port the netlist lacks.
check-selftest: $(RESULTS)/3_place.odb
	python3 tests/cases/move_pin.py $(RESULTS)/3_place.def smp_valid 1200 > $(REPORTS)/pin_in_strip.def
	if $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(REPORTS)/pin_in_strip.def \
	  > $(LOGS)/selftest_pins.log 2>&1; then echo "floorplan check passed a bad DEF" >&2; exit 1; fi
	grep 'smp_valid' $(REPORTS)/floorplan_check.txt
ifeq ($(LP_OF),reduced)
	awk '$$1 == "UNITS" && $$2 == "DISTANCE" { units = $$4 } $$1 == "DIEAREA" { $$8 = $$8 + 3.78 * units } { print }' \
	  $(RESULTS)/3_place.def > $(REPORTS)/edge_in_strip.def
	if $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(REPORTS)/edge_in_strip.def \
	  > $(LOGS)/selftest_edge.log 2>&1; then echo "floorplan check passed a die edge in the strip" >&2; exit 1; fi
	grep 'FAIL outline' $(REPORTS)/floorplan_check.txt
endif
	cat $(FLOW_SDC) tests/cases/sdc_unmatched.sdc > $(REPORTS)/sdc_unmatched.sdc
	if $(MAKE) --no-print-directory check CHECK_SDC=$(REPORTS)/sdc_unmatched.sdc \
	  > $(LOGS)/selftest_sdc.log 2>&1; then echo "layout checks passed a bad SDC" >&2; exit 1; fi
	grep 'smp_dat' $(LOGS)/selftest_sdc.log

# Equivalence of the last placed netlist with the RTL, clock gates read as
# enables, by the equivalence include.
eqcheck-place: $(RESULTS)/3_3_place_gp.v
	$(MAKE) --no-print-directory lp-equiv LP_EQ_NETLIST=$(RESULTS)/3_3_place_gp.v LP_EQ_PROOF=place_$(REVISION)

early: $(RESULTS)/3_3_place_gp.odb
	signoff run $(call signoff_config,$(REVISION)) -D variant=$(REVISION) --early $(RESULTS)/3_3_place_gp.def

# PLACEMENT REPORT
report-place: $(RESULTS)/3_place.odb
	REPORT_DB=$(RESULTS)/3_place.odb REPORT_SDC=$(abspath $(FLOW_SDC)) $(ORFS_RUN) \
	  RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place run
	grep -q '^PLACED setup' $(LOGS)/report_place.log

# LAYOUT REPORT
# Slack per clock at both corners, insertion delay and skew per domain, and
# the count of slew, load and fanout violations, on a stage's database
# (6_final reads its extracted SPEF). The report fails when a figure is
# missing, not on the figures themselves.
REPORT_STAGE ?= 6_final
REPORT_SPEF   = $(if $(filter 6_final,$(REPORT_STAGE)),$(RESULTS)/6_final.spef)
report-route: $(RESULTS)/$(REPORT_STAGE).odb
	REPORT_DB=$< REPORT_SDC=$(abspath $(FLOW_SDC)) REPORT_SPEF=$(REPORT_SPEF) $(ORFS_RUN) \
	  RUN_SCRIPT=$(CURDIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) run
	for figure in 'setup slow core_clk' 'setup slow chan_clk' 'hold fast core_clk' 'hold fast chan_clk' \
	  'clock core_clk' 'clock chan_clk' 'limits'; do \
	  grep -q "^ROUTE $$figure " $(LOGS)/report_$(REPORT_STAGE).log || { echo "report-route: no figure $$figure" >&2; exit 1; }; \
	done

# PICTURE
# The picture is drawn by OpenROAD itself from the DEF of a stage
# (PICTURE_STAGE=6_final for the routed layout).
PICTURE_STAGE ?= 3_place
picture: $(RESULTS)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/$(PICTURE_STAGE).def PICTURE_PNG=$(REPORTS)/$(PICTURE_STAGE).png \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  NUM_CORES=$(THREADS) RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(OBJECTS) \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture run
	test -s $(REPORTS)/$(PICTURE_STAGE).png

# RECORD PICTURES
# The routed layout of each revision, drawn from its DEF and scaled down for
# runs/ and the README, and a map of its spare cells and decap.
RECORD_NAME ?= closure
MAP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef

RECORD_REVISIONS ?= $(REVISIONS)

record-pictures:
	for revision in $(RECORD_REVISIONS); do \
	  $(MAKE) --no-print-directory picture PICTURE_STAGE=6_final REVISION=$$revision || exit 1; \
	  convert $(BUILD_ROOT)/$$revision/reports/6_final.png -resize 900x -colors 128 PNG8:runs/$(RECORD_NAME)_$$revision.png || exit 1; \
	done
	convert $(BUILD_ROOT)/base_lp/reports/6_final.png -resize 480x -colors 64 PNG8:doc/layout_base.png
	for revision in $(RECORD_REVISIONS); do \
	  python3 flow/cell_map.py --def $(BUILD_ROOT)/$$revision/results/6_final.def $(addprefix --lef ,$(MAP_LEFS)) \
	    --width 900 --png runs/$(RECORD_NAME)_cells_$$revision.png || exit 1; \
	done

# SIGN-OFF
# Synthesis and the clock-gate step, then base_lp, which stitches the
# chains, and reduced_lp on base_lp's scan-inserted netlist, each to its
# final DEF and GDS; then the grade's synthesis at 130 MHz, base_130 and
# reduced_130 in the same way. Each revision is then reported, held to the
# floorplan targets, handed off (the committed views are compared with the
# hand-off's) and judged, with SIGNOFF_JOBS threads each. The project's own
# checks run on the same layouts and on the sign-off's parasitics and
# supply currents, and the low-power and grade checks last. From a clean
# checkout this rebuilds synthesis and every layout. A failing revision
# does not stop the others. LP_SIGNOFF_ARGS and GRADE_SIGNOFF_ARGS go to
# the low-power and speed-grade revisions alone.
#
# A sign-off peaks at SIGNOFF_PEAK_GB of resident memory with its DRC
# (15.87 GB measured, run record power_recovery), so no more run side by
# side than the machine's memory holds with 3 GB left for the system. Each
# run's peak is written to build/signoff/memory_REVISION.txt, and the
# checksums of the final GDS to build/signoff/final_gds.sha256.
SIGNOFF_ARGS ?=
LP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
GRADE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_JOBS ?= 4
SIGNOFF_PEAK_GB ?= 16
MEMORY_GB := $(shell awk '/^MemTotal/ { print int($$2 / 1048576) }' /proc/meminfo)
SIGNOFF_PARALLEL ?= $(shell echo $(MEMORY_GB) $(SIGNOFF_PEAK_GB) | awk '{ n = int(($$1 - 3) / $$2); print (n < 1 ? 1 : n) }')
LP_REVISIONS = base_lp reduced_lp
REVISIONS = $(LP_REVISIONS) $(GRADE_REVISIONS)
REVISION_CHECKS = check-clock check-current check-trunk check-fill-margin check-views trial-top check-power-count

signoff_config = $(if $(filter $(GRADE_REVISIONS),$(1)),signoff/tsync_130.toml,signoff/tsync_lp.toml)
signoff_args = $(if $(filter $(GRADE_REVISIONS),$(1)),$(GRADE_SIGNOFF_ARGS),$(LP_SIGNOFF_ARGS))

signoff:
	$(MAKE) --no-print-directory lowpower-synth
	$(MAKE) --no-print-directory final REVISION=base_lp
	$(MAKE) --no-print-directory final REVISION=reduced_lp
	$(MAKE) --no-print-directory grade-source grade-synth
	$(MAKE) --no-print-directory final REVISION=base_130
	$(MAKE) --no-print-directory final REVISION=reduced_130
	@echo "sign-off: $(SIGNOFF_PARALLEL) runs side by side ($(MEMORY_GB) GB, $(SIGNOFF_PEAK_GB) GB a run)"
	status=0; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) -k $(addprefix signoff-revision-,$(REVISIONS)) || status=1; \
	$(MAKE) --no-print-directory -k lp-checks || status=1; \
	$(MAKE) --no-print-directory -k grade-checks || status=1; \
	sha256sum $(foreach revision,$(REVISIONS),$(BUILD_ROOT)/$(revision)/final.gds) \
	  | tee $(BUILD_ROOT)/signoff/final_gds.sha256 || status=1; \
	exit $$status

.PHONY: $(addprefix signoff-revision-,$(REVISIONS))
$(addprefix signoff-revision-,$(REVISIONS)): signoff-revision-%:
	mkdir -p $(BUILD_ROOT)/signoff
	python3 checks/memory_peak.py --pid $$$$ --out $(BUILD_ROOT)/signoff/memory_$*.txt & \
	status=0; \
	$(MAKE) --no-print-directory report-route REVISION=$* || status=1; \
	$(MAKE) --no-print-directory check-floorplan REVISION=$* CHECK_DEF=$(BUILD_ROOT)/$*/final.def || status=1; \
	$(MAKE) --no-print-directory handoff REVISION=$* || status=1; \
	signoff run $(call signoff_config,$*) -j $(SIGNOFF_JOBS) -D variant=$* $(call signoff_args,$*) || status=1; \
	$(MAKE) --no-print-directory -k $(REVISION_CHECKS) REVISION=$* || status=1; \
	exit $$status

# Each revision with the revisions that it starts from.
BUILT_BEFORE_base_lp      = base_lp
BUILT_BEFORE_reduced_lp   = base_lp reduced_lp
BUILT_BEFORE_base_130     = base_130
BUILT_BEFORE_reduced_130  = base_130 reduced_130

signoff-base_lp signoff-reduced_lp signoff-base_130 signoff-reduced_130: signoff-%:
	$(if $(filter $(LP_REVISIONS),$*),$(MAKE) --no-print-directory lowpower-synth)
	$(if $(filter $(GRADE_REVISIONS),$*),$(MAKE) --no-print-directory grade-source grade-synth)
	for revision in $(BUILT_BEFORE_$*); do $(MAKE) --no-print-directory final REVISION=$$revision || exit 1; done
	$(MAKE) --no-print-directory report-route REVISION=$*
	$(MAKE) --no-print-directory check-floorplan REVISION=$* CHECK_DEF=$(BUILD_ROOT)/$*/final.def
	signoff run $(call signoff_config,$*) -j $(THREADS) -D variant=$* $(call signoff_args,$*)

# Timing, limits and clocks alone, between layouts.
signoff-quick: final
	signoff run $(call signoff_config,$(REVISION)) -j $(THREADS) -D variant=$(REVISION) --only slack,electrical,clocks $(SIGNOFF_ARGS)

# HAND-OFF
# The views of a revision's final layout for chip integration, written to
# build/REVISION/handoff and read back. They are taken from the final
# database as it stands, which the target never rebuilds (make final does),
# so a missing database fails it.
.PHONY: handoff
include tools/handoff.mk
include tools/trial_top.mk

handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check

# The SDC rewrite must stop on a budget line that it cannot read, and on
# clock arrivals that differ between the modes. It takes the arrivals of the
# last make handoff.
.PHONY: handoff-selftest
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest
HANDOFF_SELFTEST_ARRIVALS = $(HANDOFF_WORK)/arrivals_typ_1p20V_25C

handoff-selftest:
	@test -s $(HANDOFF_SELFTEST_ARRIVALS)_func.txt \
	  || { echo "handoff-selftest: no clock arrivals, make handoff REVISION=$(REVISION) writes them" >&2; exit 1; }
	mkdir -p $(HANDOFF_SELFTEST)
	cp $(FLOW_SDC) $(HANDOFF_SELFTEST)/rise_budget.sdc
	echo 'set_input_delay {*}$$core_outside -rise -max 3.3 [get_ports sym_ready]' >> $(HANDOFF_SELFTEST)/rise_budget.sdc
	if tclsh flow/handoff_sdc.tcl $(HANDOFF_SELFTEST)/rise_budget.sdc $(REVISION) typ_1p20V_25C $(HANDOFF_SELFTEST_ARRIVALS)_func.txt \
	  $(HANDOFF_SELFTEST_ARRIVALS)_shift.txt $(HANDOFF_SELFTEST)/rise_budget_out.sdc 2> $(HANDOFF_SELFTEST)/rise_budget.log; then \
	  echo "handoff_sdc.tcl passed a budget line it cannot read" >&2; exit 1; fi
	grep 'cannot rewrite line' $(HANDOFF_SELFTEST)/rise_budget.log
	awk '$$1 == "core_clk" { $$4 = $$4 + 0.001 } { print }' $(HANDOFF_SELFTEST_ARRIVALS)_shift.txt > $(HANDOFF_SELFTEST)/arrivals_shift.txt
	if tclsh flow/handoff_sdc.tcl $(FLOW_SDC) $(REVISION) typ_1p20V_25C $(HANDOFF_SELFTEST_ARRIVALS)_func.txt \
	  $(HANDOFF_SELFTEST)/arrivals_shift.txt $(HANDOFF_SELFTEST)/modes_out.sdc 2> $(HANDOFF_SELFTEST)/modes.log; then \
	  echo "handoff_sdc.tcl passed arrivals that differ between the modes" >&2; exit 1; fi
	grep 'core_clk arrives at' $(HANDOFF_SELFTEST)/modes.log
	@echo "the SDC rewrite failed on both bad inputs"

# COMMITTED VIEWS
# The small views of a revision, copied as the hand-off wrote them, headers
# included, so that the sign-off can hold them equal to those of the next
# make handoff. GDS, netlist and SPEF stay out of the repository.
.PHONY: views
VIEWS_DIR = views/$(REVISION)

views:
	@for file in $(HANDOFF_SMALL); do \
	  head -n 1 $(HANDOFF_DIR)/$$file 2>/dev/null | grep -q 'Generated by .*make handoff' \
	    || { echo "views: $(HANDOFF_DIR)/$$file is missing or has no header, make handoff REVISION=$(REVISION) writes it" >&2; exit 1; }; \
	done
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/*
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SMALL)) $(VIEWS_DIR)/

# UNIT BENCHES
# The chain and scheduler benches, and their self-test, which plants a
# fault in a copy of the RTL for each directed case and expects a failure.
.PHONY: unit unit-selftest

unit:
	bash tests/unit/run.sh

unit-selftest:
	bash tests/unit/selftest.sh

# CI
# The sign-off command's source checks (lock, design, bench, mutants and
# coverage), then the flow through global placement, its checks,
# equivalence and the early sign-off. Each step runs in turn, and after a
# failure the rest are counted as not run.
CI_STEPS = ci-signoff lp-netlist check eqcheck-place early

ci:
	@passed=0; failed=0; total=$(words $(CI_STEPS)); \
	for step in $(CI_STEPS); do \
	  echo "== ci step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== ci step $$step failed"; break; fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$((total - passed - failed)) not run"; \
	test $$failed -eq 0 -a $$passed -eq $$total

ci-signoff:
	signoff run signoff/tsync_lp.toml -D variant=base_lp -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD_ROOT)/signoff/ci

clean:
	rm -rf $(RUN_DIR)
