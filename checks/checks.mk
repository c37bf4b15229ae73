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

.PHONY: check-fill-margin fill-margin-selftest
.PHONY: checks check-clock check-utilization check-latency check-scan check-xreset check-xreset-netlist check-pins \
  checks-selftest decap-capacitance decap-capacitance-selftest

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
UTIL_DB            ?= $(BUILD_ROOT)/reduced_lp/results/6_final.odb
UTIL_TARGET_PCT     = 55
UTIL_TOLERANCE_PCT  = 1.0
UTIL_MACROS         = 8

check-utilization: $(UTIL_DB)
	$(call run_utilization_check,$(UTIL_DB),$(CHECK_DIR)/utilization.txt,utilization)
	cat $(CHECK_DIR)/utilization.txt
	grep -q '^UTILIZATION CHECK PASS' $(CHECK_DIR)/utilization.txt

# SOURCES
# The RTL checks read the repository's sources, or those of a patched copy
# when CHECK_SOURCES names its folder (with a trailing slash).
CHECK_SOURCES ?=

# SYMBOL LATENCY
LATENCY_SOURCES = $(addprefix $(CHECK_SOURCES),checks/latency_tb.sv rtl/tsync_reader.sv rtl/tsync_interp.sv \
                  rtl/tsync_derot.sv rtl/tsync_symq.sv rtl/tsync_softmap.sv rtl/tsync_em.sv rtl/tsync_cg.sv \
                  tb/cells/sg13g2_slgcp_1.v)
LATENCY_PARAMS ?= $(if $(FARROW_ORDER),FARROW_ORDER=$(FARROW_ORDER))

check-latency: $(LATENCY_SOURCES)
	$(call simulate,latency_tb,$(LATENCY_SOURCES),$(LATENCY_PARAMS),,$(CHECK_DIR)/latency.log)
	grep -E '^(pass|FIGURE)' $(CHECK_DIR)/latency.log
	grep -q '^BENCH PASS' $(CHECK_DIR)/latency.log

# SCAN SHIFT
# The routed netlist once it exists, the stitched one until then.
SCAN_CHAIN_LIST    ?= $(BUILD_ROOT)/base_lp/results/scan_chains.txt
SCAN_CHECK_NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(BUILD_ROOT)/base_lp/results/tsync_scan.v)

check-scan: $(SCAN_CHECK_NETLIST) $(SCAN_CHAIN_LIST) checks/scan_shift_tb.sv
	@echo "scan shift on $(SCAN_CHECK_NETLIST)"
	mkdir -p $(CHECK_DIR)
	python3 checks/scan_lengths.py $(SCAN_CHAIN_LIST) > $(CHECK_DIR)/scan_lengths.txt
	$(call simulate_netlist,scan_shift_tb,checks/scan_shift_tb.sv $(SCAN_CHECK_NETLIST) $(SRAM_MODELS),,$$(cat $(CHECK_DIR)/scan_lengths.txt),$(CHECK_DIR)/scan_shift.log)
	grep -E '^chain|shifts on' $(CHECK_DIR)/scan_shift.log
	grep -q '^BENCH PASS' $(CHECK_DIR)/scan_shift.log

# FOUR-STATE RESET
TOP_SOURCES = $(addprefix $(CHECK_SOURCES),$(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' $(CHECK_SOURCES)rtl/files.f))
XRESET_BENCH = $(CHECK_SOURCES)checks/xreset_tb.sv

check-xreset: $(XRESET_BENCH) $(TOP_SOURCES)
	$(call simulate,xreset_tb,$(XRESET_BENCH) $(TOP_SOURCES) $(SRAM_MODELS) $(CHECK_SOURCES)tb/cells/sg13g2_slgcp_1.v,$(XRESET_PARAMS),,$(CHECK_DIR)/xreset.log)
	grep -E '^(checked|traffic)' $(CHECK_DIR)/xreset.log
	grep -q '^BENCH PASS' $(CHECK_DIR)/xreset.log

# The same run on the synthesized netlist, with the kit's cell models.
XRESET_NETLIST ?= build/synth/tsync.v

check-xreset-netlist: $(XRESET_BENCH) $(XRESET_NETLIST)
	$(call simulate_netlist,xreset_tb,$(XRESET_BENCH) $(XRESET_NETLIST) $(SRAM_MODELS),$(XRESET_PARAMS),,$(CHECK_DIR)/xreset_netlist.log)
	grep -E '^(checked|traffic)' $(CHECK_DIR)/xreset_netlist.log
	grep -q '^BENCH PASS' $(CHECK_DIR)/xreset_netlist.log

# PIN COMPARISON
# The floorplan check runs on both final DEFs. Only its pin item is judged
# here, so a keep-out or outline miss shows in check-floorplan alone.
PIN_DEF_BASE     ?= $(BUILD_ROOT)/base_lp/final.def
PIN_DEF_REDUCED  ?= $(BUILD_ROOT)/reduced_lp/final.def
PIN_LIST_BASE    ?= $(BUILD_ROOT)/base_lp/results/tsync_pins.txt
PIN_LIST_REDUCED ?= $(BUILD_ROOT)/reduced_lp/results/tsync_pins.txt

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

# DECAP CAPACITANCE
# Supply capacitance of the kit's decap cells at the three corners, in
# ngspice with the kit's models, for insert_decap.
DECAP_PDK_ROOT ?= $(PDK_ROOT)
NGSPICE        ?= ngspice
DECAP_CELLS    ?=

decap-capacitance:
	timeout $(CHECK_TIMEOUT) python3 checks/decap_cap.py --pdk-root $(DECAP_PDK_ROOT) --ngspice $(NGSPICE) \
	  $(if $(DECAP_CELLS),--cells $(DECAP_CELLS)) --work $(CHECK_DIR)/decap_cap --report $(CHECK_DIR)/decap_cap.txt
	grep -q '^DECAP CAPACITANCE PASS' $(CHECK_DIR)/decap_cap.txt

# TIMING VIEWS
# Each timing view of the hand-off folder in a test top, against flat timing
# of the final netlist and SPEF at its corner, under that corner's hand-off
# SDC, one session each. VIEWS_FROM sets the corner whose view is compared
# with every corner's flat timing, for the self-test.
VIEWS_CORNERS ?= $(HANDOFF_CORNERS)
VIEWS_FROM    ?=
VIEWS_WORK     = $(CHECK_DIR)/views_$(REVISION)

.PHONY: check-views check-views-selftest

check-views:
	@for file in tsync.v tsync.spef $(VIEWS_CORNERS:%=tsync_%.sdc) $(VIEWS_CORNERS:%=tsync_%.lib); do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "check-views: $(HANDOFF_DIR)/$$file is missing, make handoff writes it" >&2; exit 1; }; \
	done
	mkdir -p $(VIEWS_WORK)
	rm -f $(VIEWS_WORK)/*.txt
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  view=$(abspath $(HANDOFF_DIR))/tsync_$(if $(VIEWS_FROM),$(VIEWS_FROM),$$corner).lib; \
	  $(call views_session,flat,$$corner,$$view,$(VIEWS_WORK)) \
	    || { tail -n 20 $(VIEWS_WORK)/views_flat_$$corner.log; exit 1; }; \
	  $(call views_session,view,$$corner,$$view,$(VIEWS_WORK)) || status=1; \
	  cat $(VIEWS_WORK)/views_$$corner.txt || { tail -n 20 $(VIEWS_WORK)/views_view_$$corner.log; exit 1; }; \
	  grep -q '^VIEWS CHECK PASS' $(VIEWS_WORK)/views_$$corner.txt || status=1; \
	done; \
	exit $$status

# FILL COUPLING MARGIN
# The extraction reads the DEF, which has no metal fill, so the sign-off's
# parasitics leave the fill out. The check extracts the final layout twice
# by the same rules, as it is and with the GDS's metal fill added as a
# grounded net, which bounds the coupling of the floating fill from above,
# and raises every net of the sign-off's slow and fast parasitics by its
# own growth. It then times setup at the slow corner and hold at the fast
# one, and fails on a negative slack. FILL_CAP_PCT raises every net by one
# share instead.
FILL_CAP_PCT  ?=
FILL_GDS      ?= $(BUILD_ROOT)/$(REVISION)/final.gds
FILL_DEF_IN   ?= $(BUILD_ROOT)/$(REVISION)/final.def
MARGIN_DB     ?= $(RESULTS)/6_final.odb
PARASITICS    ?= $(BUILD_ROOT)/signoff/tsync-$(REVISION)/parasitics
MARGIN_DIR     = $(CHECK_DIR)/fill_margin_$(REVISION)
MARGIN_SCALE   = $(if $(FILL_CAP_PCT),--factor $(shell python3 -c "print(1 + $(FILL_CAP_PCT) / 100)"),--plain $(MARGIN_DIR)/plain.spef --filled $(MARGIN_DIR)/filled.spef)
MARGIN_NAME    = $(if $(FILL_CAP_PCT),$(FILL_CAP_PCT)% more capacitance on every net,each net raised by its growth with grounded fill)

check-fill-margin:
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  test -s $(PARASITICS)/$$corner.spef || { echo "check-fill-margin: $(PARASITICS)/$$corner.spef is missing, the sign-off run writes it" >&2; exit 1; }; \
	done
	rm -rf $(MARGIN_DIR)
	mkdir -p $(MARGIN_DIR)
ifeq ($(FILL_CAP_PCT),)
	$(PYTHON_EXE) checks/fill_def.py $(FILL_GDS) $(FILL_DEF_IN) $(MARGIN_DIR)/filled.def
	$(call run_fill_extract,$(FILL_DEF_IN),$(MARGIN_DIR)/plain.spef,extract_plain)
	$(call run_fill_extract,$(MARGIN_DIR)/filled.def,$(MARGIN_DIR)/filled.spef,extract_filled)
endif
	python3 checks/scale_spef.py $(PARASITICS)/slow_1p08V_125C.spef $(MARGIN_DIR)/slow.spef $(MARGIN_SCALE) | tee $(MARGIN_DIR)/scale.txt
	python3 checks/scale_spef.py $(PARASITICS)/fast_1p32V_m40C.spef $(MARGIN_DIR)/fast.spef $(MARGIN_SCALE)
	$(call run_margin_check,slow,$(PARASITICS)/slow_1p08V_125C.spef,$(MARGIN_DIR)/slow_extracted.txt,margin_slow_extracted)
	$(call run_margin_check,slow,$(MARGIN_DIR)/slow.spef,$(MARGIN_DIR)/slow_filled.txt,margin_slow_filled)
	$(call run_margin_check,fast,$(PARASITICS)/fast_1p32V_m40C.spef,$(MARGIN_DIR)/fast_extracted.txt,margin_fast_extracted)
	$(call run_margin_check,fast,$(MARGIN_DIR)/fast.spef,$(MARGIN_DIR)/fast_filled.txt,margin_fast_filled)
	@cat $(MARGIN_DIR)/scale.txt $(MARGIN_DIR)/slow_extracted.txt $(MARGIN_DIR)/slow_filled.txt \
	  $(MARGIN_DIR)/fast_extracted.txt $(MARGIN_DIR)/fast_filled.txt | tee $(CHECK_DIR)/fill_margin_$(REVISION).txt
	@awk '$$1 == "FILL" && $$2 == "MARGIN" { seen++; if ($$5 + 0 < 0) bad++ } \
	  END { if (seen != 4 || bad) print "FILL MARGIN CHECK FAIL"; else print "FILL MARGIN CHECK PASS ($(MARGIN_NAME))" }' \
	  $(CHECK_DIR)/fill_margin_$(REVISION).txt > $(MARGIN_DIR)/verdict.txt
	@cat $(MARGIN_DIR)/verdict.txt | tee -a $(CHECK_DIR)/fill_margin_$(REVISION).txt
	@grep -q '^FILL MARGIN CHECK PASS' $(MARGIN_DIR)/verdict.txt

# Five times the capacitance must break setup at the slow corner, and the
# flow's GDS, which has no fill, must stop the extraction with fill.
fill-margin-selftest:
	mkdir -p $(SELFTEST_DIR)
	$(call expect_failure,check-fill-margin,FILL_CAP_PCT=400,FILL MARGIN CHECK FAIL)
	$(call expect_failure,check-fill-margin,PARASITICS=$(SELFTEST_DIR)/no_parasitics,is missing)
	$(call expect_failure,check-fill-margin,FILL_GDS=$(RESULTS)/6_final.gds,has no Metal1 fill)
	@echo "fill margin failed on every bad input"

# SELF-TESTS
# Each check runs once on a bad input and must fail with the expected
# message. The outputs go to a folder of their own.
SELFTEST_DIR  = $(CHECK_DIR)/selftest
CLOCK_BAD_DB ?= $(RESULTS)/3_place.odb
UTIL_BAD_DB  ?= $(BUILD_ROOT)/base_lp/results/6_final.odb

define expect_failure
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) CHECK_DIR=$(SELFTEST_DIR) $(2) \
	  > $(SELFTEST_DIR)/$(1).log 2>&1; then echo "$(1) passed a bad input" >&2; exit 1; fi
	grep -m 1 -E '$(3)' $(SELFTEST_DIR)/$(1).log
endef

# A fill cell stands in for a decap cell because it has an empty netlist.
decap-capacitance-selftest:
	mkdir -p $(SELFTEST_DIR)/no_kit
	$(call expect_failure,decap-capacitance,NGSPICE=$(SELFTEST_DIR)/no_ngspice,ngspice not found)
	$(call expect_failure,decap-capacitance,DECAP_PDK_ROOT=$(SELFTEST_DIR)/no_kit,models or views are missing)
	$(call expect_failure,decap-capacitance,NGSPICE=true,printed no result)
	$(call expect_failure,decap-capacitance,DECAP_CELLS=sg13g2_fill_4,no capacitance)
	@echo "decap capacitance failed on every bad input"

checks-selftest: decap-capacitance-selftest power-checks-selftest fill-margin-selftest check-views-selftest
	mkdir -p $(SELFTEST_DIR)
	$(call expect_failure,check-clock,CLOCK_DB=$(CLOCK_BAD_DB),no clock tree)
	$(call expect_failure,check-utilization,UTIL_DB=$(UTIL_BAD_DB),FAIL utilization)
	$(call expect_failure,check-latency,LATENCY_PARAMS="$(LATENCY_PARAMS) EXTRA_STAGES=3",exceeds 13)
	awk '$$1 == 3 { $$3 = $$3 + 1 } { print }' $(SCAN_CHAIN_LIST) > $(SELFTEST_DIR)/scan_chains_long3.txt
	$(call expect_failure,check-scan,SCAN_CHAIN_LIST=$(SELFTEST_DIR)/scan_chains_long3.txt,chain 3: the pattern)
	$(call expect_failure,check-xreset,XRESET_PARAMS=APPLY_RESETS=0,[1-9][0-9]* unknown samples)
	python3 tests/cases/move_pin.py $(PIN_DEF_REDUCED) sym_valid 880 > $(SELFTEST_DIR)/sym_valid_moved.def
	$(call expect_failure,check-pins,PIN_DEF_REDUCED=$(SELFTEST_DIR)/sym_valid_moved.def,disagree on sym_valid)
	@echo "every check failed on its bad input"

# A view written at another corner must fail: the fast view against the
# slow corner's flat timing.
check-views-selftest:
	mkdir -p $(SELFTEST_DIR)
	$(call expect_failure,check-views,VIEWS_CORNERS=slow_1p08V_125C VIEWS_FROM=fast_1p32V_m40C,VIEWS CHECK FAIL slow_1p08V_125C)
	@echo "check-views failed on a view of the wrong corner"

# SUPPLY FEED, CURRENT DENSITY AND CLOCK TRUNK
.PHONY: chip-feed check-current check-trunk power-checks-selftest

POWER_DEF       ?= $(BUILD_ROOT)/$(REVISION)/final.def
IR_DIR          ?= $(BUILD_ROOT)/signoff/tsync-$(REVISION)/ir
CHECK_TECH_LEF   = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_CELL_LEFS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef

# The chip's TopMetal2 straps over the block, as the sign-off's supply
# points. The file is committed and included by the sign-off configuration.
include flow/chip_grid.mk

# The DEF is no prerequisite, so that the target never starts the flow.
chip-feed:
	python3 checks/chip_feed.py --def $(POWER_DEF) --tech-lef $(CHECK_TECH_LEF) --width $(CHIP_STRAP_WIDTH_UM) \
	  --pitch $(CHIP_STRAP_PITCH_UM) --offset $(CHIP_STRAP_OFFSET_UM) --output signoff/$(REVISION).feed.toml

check-current:
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/current_$(REVISION).txt
	-timeout $(CHECK_TIMEOUT) python3 checks/current_density.py --def $(POWER_DEF) --tech-lef $(CHECK_TECH_LEF) \
	  $(addprefix --cell-lef ,$(CHECK_CELL_LEFS)) --ir $(IR_DIR) > $(CHECK_DIR)/current_$(REVISION).txt
	cat $(CHECK_DIR)/current_$(REVISION).txt
	grep -q '^CURRENT DENSITY CHECK PASS' $(CHECK_DIR)/current_$(REVISION).txt

# A tapered piece of trunk, at the default width, is allowed where the
# router reaches a pin. It reached 1.2 um at most at RTL freeze, and a
# trunk run narrowed along its length reaches far more.
TRUNK_RULE        = CLOCK_TRUNK
TRUNK_TAPER_UM    = 2.0

check-trunk:
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/trunk_$(REVISION).txt
	-timeout $(CHECK_TIMEOUT) openroad -python -no_splash -exit checks/trunk_rule.py --def $(POWER_DEF) \
	  $(addprefix --lef ,$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS)) --rule $(TRUNK_RULE) --taper-reach $(TRUNK_TAPER_UM) \
	  --report $(CHECK_DIR)/trunk_$(REVISION).txt > $(CHECK_DIR)/trunk_$(REVISION).log 2>&1
	cat $(CHECK_DIR)/trunk_$(REVISION).txt
	grep -q '^TRUNK RULE CHECK PASS' $(CHECK_DIR)/trunk_$(REVISION).txt

# Currents twenty times the measured ones, a line that cannot be read, one
# trunk wire at the default width and one moved two tracks north.
TRUNK_WIRE = /NONDEFAULTRULE $(TRUNK_RULE)/ { trunk = 1 } \
  trunk && !done && $$1 == "NEW" && $$2 == "Metal5" && $$3 == "(" && $$9 == "*"

power-checks-selftest:
	mkdir -p $(SELFTEST_DIR)/ir_scaled $(SELFTEST_DIR)/ir_unread
	awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 20 } { print }' $(IR_DIR)/VDD.current.csv > $(SELFTEST_DIR)/ir_scaled/VDD.current.csv
	cp $(IR_DIR)/VSS.current.csv $(SELFTEST_DIR)/ir_scaled/VSS.current.csv
	$(call expect_failure,check-current,IR_DIR=$(SELFTEST_DIR)/ir_scaled,OVER)
	awk 'NR == 3 { sub(/,[^,]*$$/, ",1.0e-5A") } { print }' $(IR_DIR)/VDD.current.csv > $(SELFTEST_DIR)/ir_unread/VDD.current.csv
	cp $(IR_DIR)/VSS.current.csv $(SELFTEST_DIR)/ir_unread/VSS.current.csv
	$(call expect_failure,check-current,IR_DIR=$(SELFTEST_DIR)/ir_unread,cannot read)
	awk '$(TRUNK_WIRE) { $$3 = "TAPER ("; done = 1 } /;[[:space:]]*$$/ { trunk = 0 } { print }' \
	  $(POWER_DEF) > $(SELFTEST_DIR)/trunk_narrowed.def
	$(call expect_failure,check-trunk,POWER_DEF=$(SELFTEST_DIR)/trunk_narrowed.def,FAIL width)
	awk '$(TRUNK_WIRE) { $$5 = $$5 + 840; done = 1 } /;[[:space:]]*$$/ { trunk = 0 } { print }' \
	  $(POWER_DEF) > $(SELFTEST_DIR)/trunk_moved.def
	$(call expect_failure,check-trunk,POWER_DEF=$(SELFTEST_DIR)/trunk_moved.def,^Metal5 .* FAIL )
	@echo "current density and trunk rule failed on every bad input"
