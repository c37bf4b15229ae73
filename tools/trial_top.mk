# Included by the Makefile at the repository root, after tools/flow.mk
# (PNR) and tools/handoff.mk (HANDOFF_DIR).

# TRIAL TOP
# A laypnr session of checks/trial_top.tcl places a revision's abstract in a
# top of its own, routes every signal pin to a port on the die edge and
# joins TopMetal2 straps to the block's TopMetal1 supply pins. The hook adds
# laypnr's own wiring check. checks/trial_top.py then judges the routed DEF.
TRIAL_DIR          ?= $(abspath $(BUILD_ROOT))/trial_top/$(REVISION)
TRIAL_LEF          ?= $(HANDOFF_DIR)/tsync.lef
TRIAL_PLATFORM      = $(FLOW_HOME)/platforms/ihp-sg13g2
TRIAL_TECH_LEF      = $(TRIAL_PLATFORM)/lef/sg13g2_tech.lef
TRIAL_THREADS      ?= 2
TRIAL_TIMEOUT      ?= 600
TRIAL_SELFTEST_DIR ?= $(TRIAL_DIR)-selftest

.PHONY: trial-top trial-top-selftest

trial-top:
	@test -s $(TRIAL_LEF) || { echo "trial-top: $(TRIAL_LEF) is missing, make handoff REVISION=$(REVISION) writes it" >&2; exit 1; }
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	TECH_LEF=$(TRIAL_TECH_LEF) MAKE_TRACKS=$(TRIAL_PLATFORM)/make_tracks.tcl TRIAL_LEF=$(abspath $(TRIAL_LEF)) \
	  TRIAL_DIR=$(TRIAL_DIR) TRIAL_REPORT=$(TRIAL_DIR)/route.txt TRIAL_HOOK=$(CURDIR)/tools/hooks/trial_top.tcl \
	  timeout $(TRIAL_TIMEOUT) $(PNR) -exit -no_init -no_splash -threads $(TRIAL_THREADS) checks/trial_top.tcl \
	  > $(TRIAL_DIR)/trial_top.log 2>&1 \
	  || { tail -n 20 $(TRIAL_DIR)/trial_top.log; echo "trial-top: the laypnr session failed or timed out" >&2; exit 1; }
	python3 checks/trial_top.py --tech-lef $(TRIAL_TECH_LEF) --lef $(abspath $(TRIAL_LEF)) \
	  --def $(TRIAL_DIR)/trial_top.def --route $(TRIAL_DIR)/route.txt --drc $(TRIAL_DIR)/route_drc.rpt \
	  --revision $(REVISION) --report $(TRIAL_DIR)/trial_top.txt

# SELF-TEST
# The check must fail on an abstract with sym_valid moved 20 um into the
# obstruction, on a missing abstract, and on a routed top whose core_clk
# wire was removed.

# $(1) case, $(2) settings, $(3) expected message
define trial_expect_failure
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) trial-top TRIAL_DIR=$(TRIAL_SELFTEST_DIR)/$(1) $(2) \
	  > $(TRIAL_SELFTEST_DIR)/$(1).log 2>&1; then echo "trial-top passed a bad input ($(1))" >&2; exit 1; fi
	grep -E '$(3)' $(TRIAL_SELFTEST_DIR)/$(1).log
endef

trial-top-selftest:
	rm -rf $(TRIAL_SELFTEST_DIR)
	mkdir -p $(TRIAL_SELFTEST_DIR)
	python3 tests/cases/move_lef_pin.py $(TRIAL_LEF) sym_valid -20 0 > $(TRIAL_SELFTEST_DIR)/sym_valid_inside.lef
	$(call trial_expect_failure,pin_inside,TRIAL_LEF=$(TRIAL_SELFTEST_DIR)/sym_valid_inside.lef,^FAIL|^TRIAL TOP)
	$(call trial_expect_failure,no_abstract,TRIAL_LEF=$(TRIAL_SELFTEST_DIR)/no_such.lef,is missing)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) trial-top TRIAL_DIR=$(TRIAL_SELFTEST_DIR)/good \
	  > $(TRIAL_SELFTEST_DIR)/good.log 2>&1 || { tail -n 20 $(TRIAL_SELFTEST_DIR)/good.log; exit 1; }
	python3 tests/cases/drop_route.py $(TRIAL_SELFTEST_DIR)/good/trial_top.def core_clk > $(TRIAL_SELFTEST_DIR)/core_clk_unrouted.def
	if python3 checks/trial_top.py --tech-lef $(TRIAL_TECH_LEF) --lef $(abspath $(TRIAL_LEF)) \
	  --def $(TRIAL_SELFTEST_DIR)/core_clk_unrouted.def --route $(TRIAL_SELFTEST_DIR)/good/route.txt \
	  --drc $(TRIAL_SELFTEST_DIR)/good/route_drc.rpt --revision $(REVISION) \
	  --report $(TRIAL_SELFTEST_DIR)/core_clk_unrouted.txt > /dev/null; then \
	  echo "trial-top passed a bad input (core_clk_unrouted)" >&2; exit 1; fi
	grep -E '^FAIL|^TRIAL TOP' $(TRIAL_SELFTEST_DIR)/core_clk_unrouted.txt
	@echo "the trial top check failed on every bad input"
