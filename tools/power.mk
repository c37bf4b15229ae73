# Included by the Makefile at the repository root, after tools/flow.mk
# (PNR, ORFS_RUN), tools/checks.mk (SIM_CELLS) and checks/checks.mk
# (SRAM_MODELS). The guard lets make -f Makefile -f tools/power.mk work
# whether or not the Makefile includes this file.
ifndef POWER_MK
POWER_MK := $(lastword $(MAKEFILE_LIST))

# POWER ESTIMATE
# The bench's workload runs on the netlist of a placed or clock-tree
# database and writes the activity of the DUT as SAIF. The simulator leaves
# the cell models out of it, so checks/pin_activity.py gives every cell pin
# the activity of its net. A laypnr session then reports power at the
# typical corner with placement-estimated parasitics.
POWER_STAGE         ?= 4_cts
POWER_TEST          ?= workload
POWER_PERIOD_NS     ?= $(if $(GRADE),$(GRADE_PERIOD_NS))
POWER_TAG            = $(POWER_STAGE)$(if $(filter-out workload,$(POWER_TEST)),_$(POWER_TEST))
POWER_CASES         ?= tests/cases
POWER_ACTIVITY      ?=
POWER_THREADS       ?= 4
POWER_SIM_TIMEOUT   ?= 600
POWER_TIMEOUT       ?= 600
POWER_MIN_ANNOTATED ?= 95

# The bench is the one beside the cases, since the patched copy carries its
# own bench, which takes +cases. The release bench reads tests/cases from
# the folder it runs in, so the run folder links that name to the cases.
POWER_BENCH  ?= $(patsubst %tests/cases,%,$(POWER_CASES:%/=%))tb
POWER_WORK   ?= $(abspath $(BUILD_ROOT))/power_estimate/$(REVISION)/$(POWER_TAG)
POWER_LOGS   ?= $(LOGS)
POWER_REPORT ?= $(REPORTS)/power_estimate_$(POWER_TAG).txt

POWER_DB      = $(RESULTS)/$(POWER_STAGE).odb
POWER_NETLIST = $(POWER_WORK)/$(POWER_STAGE).v
POWER_SAIF    = $(POWER_WORK)/workload.saif
POWER_PINS    = $(POWER_WORK)/pins.saif.gz
POWER_SCOPE   = tsync_tb/dut
POWER_TREE    = $(if $(filter 3_%,$(POWER_STAGE)),0,1)
POWER_SOURCES = $(abspath $(POWER_BENCH)/tsync_tb.sv $(POWER_BENCH)/tsync_tb_decoder.sv) $(POWER_NETLIST) \
                $(SRAM_MODELS) $(SIM_CELLS)
POWER_USED    = $(if $(POWER_ACTIVITY),$(abspath $(POWER_ACTIVITY)),$(POWER_SAIF).gz)
POWER_STAMP   = date "+$(1) %s" >> $(POWER_WORK)/times.txt

.PHONY: power-estimate power-estimate-selftest

# The database is no prerequisite, so that the target never starts the flow.
power-estimate:
	@case "$(POWER_STAGE)" in 3_place|4_cts) ;; \
	  *) echo "power-estimate: POWER_STAGE must be 3_place or 4_cts" >&2; exit 1 ;; esac
	@test -s $(POWER_DB) || { echo "power-estimate: $(POWER_DB) is missing, make $(if $(filter 3_%,$(POWER_STAGE)),place,cts) REVISION=$(REVISION) writes it" >&2; exit 1; }
ifeq ($(POWER_ACTIVITY),)
	@test -s $(POWER_CASES)/workload/header.hex || { echo "power-estimate: $(POWER_CASES)/workload is missing, python3 model/gen_cases.py writes the case files" >&2; exit 1; }
	@test -s $(POWER_BENCH)/tsync_tb.sv || { echo "power-estimate: no bench $(POWER_BENCH)/tsync_tb.sv, set POWER_BENCH" >&2; exit 1; }
endif
	rm -rf $(POWER_WORK)
	mkdir -p $(POWER_WORK) $(POWER_LOGS) $(dir $(POWER_REPORT))
	rm -f $(POWER_REPORT)

# NETLIST
	$(call POWER_STAMP,netlist)
	ODB_FILE=$(POWER_DB) VERILOG_FILE=$(POWER_NETLIST) timeout $(POWER_TIMEOUT) \
	  $(PNR) -exit -no_init -no_splash -threads $(POWER_THREADS) $(FLOW_HOME)/scripts/write_verilog.tcl \
	  > $(POWER_LOGS)/power_netlist_$(POWER_STAGE).log 2>&1 \
	  || { tail -n 20 $(POWER_LOGS)/power_netlist_$(POWER_STAGE).log; echo "power-estimate: no netlist" >&2; exit 1; }
	test -s $(POWER_NETLIST)

# WORKLOAD
	$(call POWER_STAMP,simulation)
ifeq ($(POWER_ACTIVITY),)
	mkdir -p $(POWER_WORK)/tests
	ln -s $(abspath $(POWER_CASES)) $(POWER_WORK)/tests/cases
	cd $(POWER_WORK) && timeout $(POWER_SIM_TIMEOUT) poppy sim -nospecify -DFUNCTIONAL $(POWER_SOURCES) --top tsync_tb \
	  +test=$(POWER_TEST) +cases=$(abspath $(POWER_CASES)) $(if $(POWER_PERIOD_NS),+period_ns=$(POWER_PERIOD_NS)) --seed 1 --threads $(POWER_THREADS) \
	  --activity $(POWER_SAIF) --activity-scope $(subst /,.,$(POWER_SCOPE)) \
	  > $(POWER_LOGS)/power_workload_$(POWER_TAG).log 2>&1 \
	  || { status=$$?; tail -n 20 $(POWER_LOGS)/power_workload_$(POWER_TAG).log; \
	       test $$status != 124 || echo "power-estimate: the simulation timed out after $(POWER_SIM_TIMEOUT) s" >&2; \
	       echo "power-estimate: the simulator exited with $$status" >&2; exit 1; }
	grep -E '^(SUMMARY|case files)' $(POWER_LOGS)/power_workload_$(POWER_TAG).log || true
	grep -q '^BENCH PASS' $(POWER_LOGS)/power_workload_$(POWER_TAG).log \
	  || { echo "power-estimate: the workload did not pass on $(POWER_NETLIST)" >&2; exit 1; }
endif

# ACTIVITY ON PINS
	$(call POWER_STAMP,activity)
	python3 checks/pin_activity.py --netlist $(POWER_NETLIST) --saif $(or $(POWER_ACTIVITY),$(POWER_SAIF)) \
	  --scope $(POWER_SCOPE) --output $(POWER_PINS) > $(POWER_WORK)/activity.txt \
	  || { cat $(POWER_WORK)/activity.txt; exit 1; }
	cat $(POWER_WORK)/activity.txt
	$(if $(POWER_ACTIVITY),,gzip -f $(POWER_SAIF))

# POWER
# Make passes its command-line settings on to the flow's make, which would
# override the environment, so the session's settings have names of their
# own.
	$(call POWER_STAMP,session)
	ESTIMATE_DB=$(POWER_DB) ESTIMATE_SDC=$(abspath $(FLOW_SDC)) ESTIMATE_TREE=$(POWER_TREE) \
	  ESTIMATE_ACTIVITY=$(POWER_PINS) ESTIMATE_SCOPE=$(POWER_SCOPE) ESTIMATE_WORK=$(POWER_WORK) \
	  timeout $(POWER_TIMEOUT) $(ORFS_RUN) NUM_CORES=$(POWER_THREADS) LOG_DIR=$(POWER_LOGS) \
	  RUN_SCRIPT=$(CURDIR)/flow/power_estimate.tcl RUN_LOG_NAME_STEM=power_estimate_$(POWER_TAG) run > /dev/null 2>&1 \
	  || { tail -n 20 $(POWER_LOGS)/power_estimate_$(POWER_TAG).log; echo "power-estimate: the laypnr session failed" >&2; exit 1; }
	$(call POWER_STAMP,done)
	python3 checks/power_report.py --revision $(REVISION) --stage $(POWER_STAGE) --database $(POWER_DB) \
	  --netlist $(POWER_NETLIST) --activity $(POWER_USED) --pin-activity $(POWER_PINS) \
	  --cases $(abspath $(POWER_CASES)) --bench $(abspath $(POWER_BENCH)) --test $(POWER_TEST) \
	  --clocks $(if $(filter 1,$(POWER_TREE)),propagated,ideal) --work $(POWER_WORK) \
	  --min-annotated $(POWER_MIN_ANNOTATED) --report $(POWER_REPORT)

# SELF-TEST
# The step must fail on an empty activity file, on the placed netlist's
# activity read into the clock-tree stage, on the clock-tree activity
# without the nets whose names start with _0 (about a fifth), and on a
# simulation that runs out of time. The activities are those of the last
# make power-estimate at each stage.
POWER_SELFTEST  = $(abspath $(BUILD_ROOT))/power_estimate/selftest
POWER_PLACED    = $(abspath $(BUILD_ROOT))/power_estimate/$(REVISION)/3_place/workload.saif.gz
POWER_CLOCKED   = $(abspath $(BUILD_ROOT))/power_estimate/$(REVISION)/4_cts/workload.saif.gz
POWER_MAKE      = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(POWER_MK)

# $(1) case, $(2) settings, $(3) expected message
define power_expect_failure
	if $(POWER_MAKE) power-estimate POWER_WORK=$(POWER_SELFTEST)/$(1) POWER_LOGS=$(POWER_SELFTEST)/$(1) \
	  POWER_REPORT=$(POWER_SELFTEST)/$(1)/report.txt $(2) > $(POWER_SELFTEST)/$(1).log 2>&1; then \
	  echo "power-estimate passed a bad input ($(1))" >&2; exit 1; fi
	grep -m 1 -E '$(3)' $(POWER_SELFTEST)/$(1).log
endef

power-estimate-selftest:
	@for activity in $(POWER_PLACED) $(POWER_CLOCKED); do \
	  test -s $$activity || { echo "power-estimate-selftest: $$activity is missing, make power-estimate writes it" >&2; exit 1; }; \
	done
	rm -rf $(POWER_SELFTEST)
	mkdir -p $(POWER_SELFTEST)
	touch $(POWER_SELFTEST)/empty.saif
	zcat $(POWER_CLOCKED) | grep -v '^(_0' > $(POWER_SELFTEST)/partial.saif
	$(call power_expect_failure,empty,POWER_ACTIVITY=$(POWER_SELFTEST)/empty.saif,^ACTIVITY FAIL.*is no SAIF file)
	$(call power_expect_failure,other_netlist,POWER_STAGE=4_cts POWER_ACTIVITY=$(POWER_PLACED),^ACTIVITY FAIL.*not in)
	$(call power_expect_failure,partial,POWER_STAGE=4_cts POWER_ACTIVITY=$(POWER_SELFTEST)/partial.saif,^FAIL only)
	$(call power_expect_failure,time_out,POWER_SIM_TIMEOUT=5,^power-estimate: the simulation timed out)
	@echo "power-estimate failed on every bad input"

endif
