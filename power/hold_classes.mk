# Included after the Makefile at the repository root, which sets ORFS_RUN,
# RESULTS and FLOW_SDC (make -f Makefile -f power/hold_classes.mk).
ifndef HOLD_CLASSES_MK
HOLD_CLASSES_MK := $(lastword $(MAKEFILE_LIST))

# HOLD BUFFERS BY CLASS
# The hold buffers of a stage's database, each by the class of the worst
# hold path through it, with their power at the typical corner, and the
# worst hold slack of each endpoint class at the fast corner. The final
# database is timed with the sign-off's parasitics of each corner once the
# sign-off has run, and with the flow's extraction before that. Earlier
# stages take the flow's estimate. Power takes the workload's pin activity
# on the clock tree netlist (make power-estimate POWER_STAGE=4_cts), and
# buffers that global routing adds get the activity of their input.
# HOLD_MARGINS names the flow's hold margins by class
# (results/hold_margins.sdc), which the fast session then adds, so that its
# slack is what the flow's own repair sees. HOLD_EARLIER names the endpoint
# list of an earlier stage, for the slack lost since.
HOLD_STAGE    ?= 6_final
HOLD_DB       ?= $(RESULTS)/$(HOLD_STAGE).odb
HOLD_ACTIVITY ?= $(abspath $(BUILD_ROOT))/power_estimate/$(REVISION)/4_cts/pins.saif.gz
HOLD_DIR      ?= $(abspath $(BUILD_ROOT))/checks/hold_$(REVISION)
HOLD_EARLIER  ?=
HOLD_MARGINS  ?=
HOLD_SIGNOFF   = $(abspath $(BUILD_ROOT))/signoff/tsync-$(REVISION)/parasitics
hold_spef      = $(if $(filter 6_final,$(HOLD_STAGE)),$(firstword $(wildcard $(HOLD_SIGNOFF)/$(1).spef) $(RESULTS)/6_final.spef))
HOLD_SPEF     ?= $(call hold_spef,fast_1p32V_m40C)
HOLD_TYP_SPEF ?= $(call hold_spef,typ_1p20V_25C)
HOLD_REPORT   = $(HOLD_DIR)/hold_classes_$(HOLD_STAGE).txt

.PHONY: hold-classes hold-classes-selftest

# Make passes its command-line settings on to the flow's make, which would
# override the environment, so the session's settings have names of their
# own.
# $(1) corner, $(2) parasitics
define hold_session
	HOLD_CORNER=$(1) HOLD_DATABASE=$(abspath $(HOLD_DB)) HOLD_CONSTRAINTS=$(abspath $(FLOW_SDC)) HOLD_PARASITICS=$(2) \
	  HOLD_FLOW_MARGINS=$(if $(filter fast,$(1)),$(abspath $(HOLD_MARGINS))) \
	  HOLD_PIN_ACTIVITY=$(abspath $(HOLD_ACTIVITY)) HOLD_SCOPE=tsync_tb/dut HOLD_WORK=$(HOLD_DIR) HOLD_TAG=$(HOLD_STAGE) \
	  timeout $(CHECK_TIMEOUT) $(ORFS_RUN) NUM_CORES=$(CHECK_THREADS) \
	  LOG_DIR=$(HOLD_DIR) REPORTS_DIR=$(HOLD_DIR) OBJECTS_DIR=$(HOLD_DIR) \
	  RUN_SCRIPT=$(CURDIR)/power/hold_classes.tcl RUN_LOG_NAME_STEM=hold_$(HOLD_STAGE)_$(1) run > /dev/null 2>&1 \
	  || { tail -n 20 $(HOLD_DIR)/hold_$(HOLD_STAGE)_$(1).log; echo "hold-classes: the $(1) session failed" >&2; exit 1; }
endef

# The database is no prerequisite, so that the target never starts the flow.
hold-classes:
	@test -s $(HOLD_DB) || { echo "hold-classes: $(HOLD_DB) is missing" >&2; exit 1; }
	@test -s $(HOLD_ACTIVITY) || { echo "hold-classes: $(HOLD_ACTIVITY) is missing, make power-estimate POWER_STAGE=4_cts writes it" >&2; exit 1; }
	@echo "parasitics: fast $(or $(HOLD_SPEF),estimated), typical $(or $(HOLD_TYP_SPEF),estimated)"
	mkdir -p $(HOLD_DIR)
	rm -f $(HOLD_REPORT) $(HOLD_DIR)/buffers_$(HOLD_STAGE).txt $(HOLD_DIR)/endpoints_$(HOLD_STAGE).txt $(HOLD_DIR)/power_$(HOLD_STAGE).txt
	$(call hold_session,fast,$(HOLD_SPEF))
	$(call hold_session,typ,$(HOLD_TYP_SPEF))
	python3 power/hold_table.py --buffers $(HOLD_DIR)/buffers_$(HOLD_STAGE).txt --power $(HOLD_DIR)/power_$(HOLD_STAGE).txt \
	  --endpoints $(HOLD_DIR)/endpoints_$(HOLD_STAGE).txt $(if $(HOLD_EARLIER),--earlier $(HOLD_EARLIER)) \
	  --title ", $(REVISION) $(HOLD_STAGE)" --report $(HOLD_REPORT)

# The placed database has no hold buffer, and a power report that lacks
# one buffer must fail the table.
HOLD_SELFTEST = $(HOLD_DIR)/selftest

hold-classes-selftest:
	rm -rf $(HOLD_SELFTEST)
	mkdir -p $(HOLD_SELFTEST)
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(HOLD_CLASSES_MK) hold-classes HOLD_STAGE=3_place \
	  HOLD_DIR=$(HOLD_SELFTEST) > $(HOLD_SELFTEST)/placed.log 2>&1; then \
	  echo "hold-classes passed a database without hold buffers" >&2; exit 1; fi
	grep -m 1 'no hold buffer' $(HOLD_SELFTEST)/placed.log
	@test -s $(HOLD_DIR)/power_$(HOLD_STAGE).txt || { echo "hold-classes-selftest: run make hold-classes first" >&2; exit 1; }
	awk '/ hold[0-9]+$$/ && !dropped { dropped = 1; next } { print }' $(HOLD_DIR)/power_$(HOLD_STAGE).txt > $(HOLD_SELFTEST)/power.txt
	if python3 power/hold_table.py --buffers $(HOLD_DIR)/buffers_$(HOLD_STAGE).txt --power $(HOLD_SELFTEST)/power.txt \
	  --endpoints $(HOLD_DIR)/endpoints_$(HOLD_STAGE).txt --report $(HOLD_SELFTEST)/table.txt 2> $(HOLD_SELFTEST)/table.log; then \
	  echo "hold-classes passed a power report without one buffer" >&2; exit 1; fi
	grep -m 1 'have no power' $(HOLD_SELFTEST)/table.log
	@echo "hold-classes failed on every bad input"

endif
