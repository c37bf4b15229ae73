# Included by the Makefile at the repository root, beside tools/checks.mk,
# after RESULTS is set.
ifndef RESULTS
$(error checks/checks.mk needs RESULTS, so include it after the Makefile sets it)
endif

CHECK_DIR     ?= $(abspath $(BUILD_ROOT))/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800

SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: checks check-clock check-utilization check-latency check-scan check-xreset check-xreset-netlist check-pins \
  checks-selftest

checks: check-clock check-utilization check-latency check-scan check-xreset check-xreset-netlist check-pins

# CLOCK TREE
# Insertion delay and skew at the slow corner, per domain, SRAM clock pins
# included. The final database with its extracted parasitics once it
# exists, the clock tree stage with estimated ones until then.
CLOCK_DB           ?= $(firstword $(wildcard $(RESULTS)/6_final.odb) $(RESULTS)/4_cts.odb)
CLOCK_SPEF         ?= $(if $(filter %/6_final.odb,$(CLOCK_DB)),$(RESULTS)/6_final.spef)
INSERTION_LIMIT_NS  = 2.7
SKEW_LIMIT_NS       = 0.6

check-clock: $(CLOCK_DB)
	@echo "clock tree of $(CLOCK_DB) $(CLOCK_SPEF)"
	$(call run_clock_check,$(CLOCK_DB),$(CLOCK_SPEF),$(CHECK_DIR)/clock_tree_$(REVISION).txt,clock_tree)
	cat $(CHECK_DIR)/clock_tree_$(REVISION).txt
	grep -q '^CLOCK TREE CHECK PASS' $(CHECK_DIR)/clock_tree_$(REVISION).txt

# UTILIZATION
# Standard cells without fill and decap, plus the SRAMs, over the core of
# the reduced revision. One point each way covers the outline's snapping to
# the row grid and the resizing after the freeze.
UTIL_DB            ?= $(BUILD_ROOT)/reduced/results/6_final.odb
UTIL_TARGET_PCT     = 55
UTIL_TOLERANCE_PCT  = 1.0
UTIL_MACROS         = 8

check-utilization: $(UTIL_DB)
	$(call run_utilization_check,$(UTIL_DB),$(CHECK_DIR)/utilization.txt,utilization)
	cat $(CHECK_DIR)/utilization.txt
	grep -q '^UTILIZATION CHECK PASS' $(CHECK_DIR)/utilization.txt

# SYMBOL LATENCY
LATENCY_SOURCES = checks/latency_tb.sv rtl/tsync_reader.sv rtl/tsync_interp.sv rtl/tsync_derot.sv \
                  rtl/tsync_symq.sv rtl/tsync_softmap.sv rtl/tsync_em.sv rtl/tsync_cg.sv tb/cells/sg13g2_slgcp_1.v
LATENCY_PARAMS ?= $(if $(FARROW_ORDER),FARROW_ORDER=$(FARROW_ORDER))

check-latency: $(LATENCY_SOURCES)
	$(call simulate,latency_tb,$(LATENCY_SOURCES),$(LATENCY_PARAMS),,$(CHECK_DIR)/latency.log)
	grep -E '^(pass|FIGURE)' $(CHECK_DIR)/latency.log
	grep -q '^BENCH PASS' $(CHECK_DIR)/latency.log

# SCAN SHIFT
# The routed netlist once it exists, the stitched one until then.
SCAN_CHAIN_LIST    ?= $(BUILD_ROOT)/base/results/scan_chains.txt
SCAN_CHECK_NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(BUILD_ROOT)/base/results/tsync_scan.v)

check-scan: $(SCAN_CHECK_NETLIST) $(SCAN_CHAIN_LIST) checks/scan_shift_tb.sv
	@echo "scan shift on $(SCAN_CHECK_NETLIST)"
	mkdir -p $(CHECK_DIR)
	python3 checks/scan_lengths.py $(SCAN_CHAIN_LIST) > $(CHECK_DIR)/scan_lengths.txt
	$(call simulate_netlist,scan_shift_tb,checks/scan_shift_tb.sv $(SCAN_CHECK_NETLIST) $(SRAM_MODELS),,$$(cat $(CHECK_DIR)/scan_lengths.txt),$(CHECK_DIR)/scan_shift.log)
	grep -E '^chain|shifts on' $(CHECK_DIR)/scan_shift.log
	grep -q '^BENCH PASS' $(CHECK_DIR)/scan_shift.log

# FOUR-STATE RESET
TOP_SOURCES = $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' rtl/files.f)

check-xreset: checks/xreset_tb.sv $(TOP_SOURCES)
	$(call simulate,xreset_tb,checks/xreset_tb.sv $(TOP_SOURCES) $(SRAM_MODELS) tb/cells/sg13g2_slgcp_1.v,$(XRESET_PARAMS),,$(CHECK_DIR)/xreset.log)
	grep -E '^(checked|traffic)' $(CHECK_DIR)/xreset.log
	grep -q '^BENCH PASS' $(CHECK_DIR)/xreset.log

# The same run on the synthesized netlist, with the kit's cell models.
XRESET_NETLIST ?= build/synth/tsync.v

check-xreset-netlist: checks/xreset_tb.sv $(XRESET_NETLIST)
	$(call simulate_netlist,xreset_tb,checks/xreset_tb.sv $(XRESET_NETLIST) $(SRAM_MODELS),$(XRESET_PARAMS),,$(CHECK_DIR)/xreset_netlist.log)
	grep -E '^(checked|traffic)' $(CHECK_DIR)/xreset_netlist.log
	grep -q '^BENCH PASS' $(CHECK_DIR)/xreset_netlist.log

# PIN COMPARISON
# The floorplan check runs on both final DEFs. Only its pin item is judged
# here, so a keep-out or outline miss shows in check-floorplan alone.
PIN_DEF_BASE     ?= $(BUILD_ROOT)/base/final.def
PIN_DEF_REDUCED  ?= $(BUILD_ROOT)/reduced/final.def
PIN_LIST_BASE    ?= $(BUILD_ROOT)/base/results/tsync_pins.txt
PIN_LIST_REDUCED ?= $(BUILD_ROOT)/reduced/results/tsync_pins.txt

check-pins: $(PIN_DEF_BASE) $(PIN_DEF_REDUCED)
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/pins_base.txt $(CHECK_DIR)/pins_reduced.txt
	-python3 flow/checks/check_floorplan.py --def $(PIN_DEF_BASE) --config flow/config.mk --revision base \
	  --chains $(SCAN_CHAIN_LIST) --pins $(PIN_LIST_BASE) --report $(CHECK_DIR)/pins_base.txt > /dev/null
	-python3 flow/checks/check_floorplan.py --def $(PIN_DEF_REDUCED) --config flow/config.mk --revision reduced \
	  --chains $(SCAN_CHAIN_LIST) --pins $(PIN_LIST_REDUCED) --base-pins $(PIN_LIST_BASE) --base-def $(PIN_DEF_BASE) \
	  --report $(CHECK_DIR)/pins_reduced.txt > /dev/null
	cat $(CHECK_DIR)/pins_base.txt $(CHECK_DIR)/pins_reduced.txt
	grep -q '^FLOORPLAN CHECK' $(CHECK_DIR)/pins_base.txt
	grep -q '^FLOORPLAN CHECK' $(CHECK_DIR)/pins_reduced.txt
	grep -q '^PASS pins' $(CHECK_DIR)/pins_base.txt
	grep -q '^PASS pins' $(CHECK_DIR)/pins_reduced.txt

# SELF-TESTS
# Each check runs once on a bad input and must fail with the expected
# message. The outputs go to a folder of their own.
SELFTEST_DIR  = $(CHECK_DIR)/selftest
CLOCK_BAD_DB ?= $(RESULTS)/3_place.odb
UTIL_BAD_DB  ?= $(BUILD_ROOT)/base/results/6_final.odb

define expect_failure
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) CHECK_DIR=$(SELFTEST_DIR) $(2) \
	  > $(SELFTEST_DIR)/$(1).log 2>&1; then echo "$(1) passed a bad input" >&2; exit 1; fi
	grep -m 1 -E '$(3)' $(SELFTEST_DIR)/$(1).log
endef

checks-selftest:
	mkdir -p $(SELFTEST_DIR)
	$(call expect_failure,check-clock,CLOCK_DB=$(CLOCK_BAD_DB),no clock tree)
	$(call expect_failure,check-utilization,UTIL_DB=$(UTIL_BAD_DB),FAIL utilization)
	$(call expect_failure,check-latency,LATENCY_PARAMS="$(LATENCY_PARAMS) EXTRA_STAGES=2",exceeds 13)
	awk '$$1 == 3 { $$3 = $$3 + 1 } { print }' $(SCAN_CHAIN_LIST) > $(SELFTEST_DIR)/scan_chains_long3.txt
	$(call expect_failure,check-scan,SCAN_CHAIN_LIST=$(SELFTEST_DIR)/scan_chains_long3.txt,chain 3: the pattern)
	$(call expect_failure,check-xreset,XRESET_PARAMS=APPLY_RESETS=0,[1-9][0-9]* unknown samples)
	python3 tests/cases/move_pin.py $(PIN_DEF_REDUCED) sym_valid 880 > $(SELFTEST_DIR)/sym_valid_moved.def
	$(call expect_failure,check-pins,PIN_DEF_REDUCED=$(SELFTEST_DIR)/sym_valid_moved.def,disagree on sym_valid)
	@echo "every check failed on its bad input"
