# Included by the Makefile at the repository root, after tools/power.mk
# (POWER_TEST, POWER_PERIOD_NS, POWER_SIM_TIMEOUT). The guard lets
# make -f Makefile -f power/sram_power.mk work either way.
ifndef SRAM_POWER_MK
SRAM_POWER_MK := $(lastword $(MAKEFILE_LIST))

# SRAM CLOCK-PIN POWER
# The sign-off weights each clock-pin energy of an SRAM by the product of
# the duties of MEN, WEN and REN, as if they were independent. The bench's
# workload runs again on the RTL that the revision's sign-off configuration
# names, with a counter beside it that takes the three enables at every
# rising edge of each port's clock pin, and power/sram_power.py sets the
# counted energy against the sign-off's figure of the same run and judges
# the block's power, so corrected, against the revision's power goal.
SRAM_POWER_RUN      ?= $(BUILD_ROOT)/signoff/tsync-$(REVISION)
SRAM_POWER_WORK     ?= $(abspath $(BUILD_ROOT))/sram_power/$(REVISION)
SRAM_POWER_THREADS  ?= 2
SRAM_POWER_TIMEOUT  ?= $(POWER_SIM_TIMEOUT)
SRAM_POWER_CONFIG    = $(call signoff_config,$(REVISION))
SRAM_LIBERTY_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# $(1) field of the bench: design, sources, cases, core_period_ns or macros
sram_bench = $(shell python3 power/sram_power.py bench --config $(SRAM_POWER_CONFIG) --variant $(REVISION) --field $(1))

SRAM_POWER_SOURCES   = $(abspath $(call sram_bench,sources) power/sram_states.sv)
SRAM_POWER_CASES     = $(abspath $(call sram_bench,cases))
SRAM_POWER_PERIOD_NS = $(or $(POWER_PERIOD_NS),$(call sram_bench,core_period_ns))
SRAM_POWER_LIBERTY   = $(foreach macro,$(call sram_bench,macros),$(SRAM_LIBERTY_DIR)/$(macro)_typ_1p20V_25C.lib)
SRAM_POWER_COUNTS    = $(SRAM_POWER_WORK)/counts.txt
SRAM_POWER_ARGS      = --revision $(REVISION) --run $(SRAM_POWER_RUN) --period-ns $(SRAM_POWER_PERIOD_NS)
SRAM_POWER_GOAL      = signoff/$(REVISION).toml

.PHONY: sram-power sram-power-selftest

# The release bench reads tests/cases from the folder it runs in and the
# patched bench takes +cases, so the run folder links the cases and both
# plusargs are given.
sram-power:
	@test -s $(SRAM_POWER_RUN)/power/instances.tsv \
	  || { echo "sram-power: $(SRAM_POWER_RUN) holds no power figures, the sign-off of $(REVISION) writes them" >&2; exit 1; }
	@for field in sources cases core_period_ns macros; do \
	  python3 power/sram_power.py bench --config $(SRAM_POWER_CONFIG) --variant $(REVISION) --field $$field > /dev/null || exit 1; \
	done
	@echo "sram-power: $(REVISION) on $(call sram_bench,design), core_clk at $(SRAM_POWER_PERIOD_NS) ns"
	rm -rf $(SRAM_POWER_WORK)
	mkdir -p $(SRAM_POWER_WORK)/tests
	ln -s $(SRAM_POWER_CASES) $(SRAM_POWER_WORK)/tests/cases

# WORKLOAD
	$(call sram_states_sim,tsync_tb sram_states,$(SRAM_POWER_SOURCES),+test=$(POWER_TEST) +cases=$(SRAM_POWER_CASES) \
	  +period_ns=$(SRAM_POWER_PERIOD_NS),$(SRAM_POWER_WORK),$(SRAM_POWER_WORK)/simulation.log)
	grep -q '^BENCH PASS' $(SRAM_POWER_WORK)/simulation.log \
	  || { echo "sram-power: the workload did not pass, see $(SRAM_POWER_WORK)/simulation.log" >&2; exit 1; }
	grep '^SRAM_' $(SRAM_POWER_WORK)/simulation.log > $(SRAM_POWER_COUNTS)

# POWER
	python3 power/sram_power.py report $(SRAM_POWER_ARGS) --counts $(SRAM_POWER_COUNTS) \
	  $(addprefix --liberty ,$(SRAM_POWER_LIBERTY)) --goal-file $(SRAM_POWER_GOAL) --report $(SRAM_POWER_WORK)/report.txt

# SELF-TEST
# The report must fail on counts without one state line, on an unreadable
# count, on an empty window, on a sign-off table without one SRAM, on a
# clock condition that names a pin the counter does not sample, on power
# over the goal, and on a core_clk period other than the sign-off's. The inputs are those of the
# last make sram-power of the revision.
SRAM_POWER_SELFTEST = $(abspath $(BUILD_ROOT))/sram_power/selftest
SRAM_SELFTEST_LIB   = $(SRAM_POWER_SELFTEST)/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib

# $(1) case, $(2) arguments, $(3) expected message
define sram_power_expect_failure
	if python3 power/sram_power.py report $(SRAM_POWER_ARGS) $(2) --report $(SRAM_POWER_SELFTEST)/$(1).report \
	  > $(SRAM_POWER_SELFTEST)/$(1).log 2>&1; then echo "sram_power.py passed a bad input ($(1))" >&2; exit 1; fi
	grep -m 1 -E '$(3)' $(SRAM_POWER_SELFTEST)/$(1).log
endef

sram-power-selftest:
	@test -s $(SRAM_POWER_COUNTS) \
	  || { echo "sram-power-selftest: $(SRAM_POWER_COUNTS) is missing, make sram-power REVISION=$(REVISION) writes it" >&2; exit 1; }
	rm -rf $(SRAM_POWER_SELFTEST)
	mkdir -p $(SRAM_POWER_SELFTEST)/run/power
	grep -v '^SRAM_STATE u_softbuf2.u_ram A 1 0 1 ' $(SRAM_POWER_COUNTS) > $(SRAM_POWER_SELFTEST)/missing_state.txt
	cp $(SRAM_POWER_COUNTS) $(SRAM_POWER_SELFTEST)/unreadable.txt
	echo 'SRAM_STATE u_sbuf0.u_ram A 1 1 0 many' >> $(SRAM_POWER_SELFTEST)/unreadable.txt
	sed 's/^SRAM_WINDOW .*/SRAM_WINDOW 0.000 0.000/' $(SRAM_POWER_COUNTS) > $(SRAM_POWER_SELFTEST)/empty_window.txt
	awk -F '\t' '$$1 != "u_sbuf3.u_ram"' $(SRAM_POWER_RUN)/power/instances.tsv > $(SRAM_POWER_SELFTEST)/run/power/instances.tsv
	ln -s $(abspath $(SRAM_POWER_RUN))/activity $(SRAM_POWER_SELFTEST)/run/activity
	ln -s $(abspath $(SRAM_POWER_RUN))/report.json $(SRAM_POWER_SELFTEST)/run/report.json
	sed 's/when : "A_MEN  & !A_WEN & A_REN"/when : "A_MEN \& !A_WEN \& A_BIST_EN"/' \
	  $(SRAM_LIBERTY_DIR)/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib > $(SRAM_SELFTEST_LIB)
	! cmp -s $(SRAM_SELFTEST_LIB) $(SRAM_LIBERTY_DIR)/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib
	$(call sram_power_expect_failure,missing_state,--counts $(SRAM_POWER_SELFTEST)/missing_state.txt \
	  $(addprefix --liberty ,$(SRAM_POWER_LIBERTY)),lacks the state.* 1 0 1)
	$(call sram_power_expect_failure,unreadable,--counts $(SRAM_POWER_SELFTEST)/unreadable.txt \
	  $(addprefix --liberty ,$(SRAM_POWER_LIBERTY)),cannot read .*many)
	$(call sram_power_expect_failure,empty_window,--counts $(SRAM_POWER_SELFTEST)/empty_window.txt \
	  $(addprefix --liberty ,$(SRAM_POWER_LIBERTY)),is empty)
	$(call sram_power_expect_failure,missing_sram,--counts $(SRAM_POWER_COUNTS) --run $(SRAM_POWER_SELFTEST)/run \
	  $(addprefix --liberty ,$(SRAM_POWER_LIBERTY)),has no SRAM instance u_sbuf3.u_ram)
	$(call sram_power_expect_failure,condition,--counts $(SRAM_POWER_COUNTS) \
	  $(addprefix --liberty ,$(filter-out %_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib,$(SRAM_POWER_LIBERTY)) $(SRAM_SELFTEST_LIB)),A_BIST_EN.*does not sample)
	printf '[[goal]]\nfigure = "power_mw"\nmax = 1.0\n' > $(SRAM_POWER_SELFTEST)/goal.toml
	$(call sram_power_expect_failure,goal,--counts $(SRAM_POWER_COUNTS) --goal-file $(SRAM_POWER_SELFTEST)/goal.toml \
	  $(addprefix --liberty ,$(SRAM_POWER_LIBERTY)),SRAM POWER CHECK FAIL)
	$(call sram_power_expect_failure,period,--counts $(SRAM_POWER_COUNTS) --period-ns 9.999 \
	  $(addprefix --liberty ,$(SRAM_POWER_LIBERTY)),ran core_clk at 9.999)
	@echo "sram_power.py failed on every bad input"

endif
