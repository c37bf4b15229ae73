# Included by the Makefile at the repository root, after tools/power.mk
# (POWER_TEST, POWER_PERIOD_NS, POWER_SIM_TIMEOUT). The guard lets
# make -f Makefile -f power/power_count.mk work either way.
ifndef POWER_COUNT_MK
POWER_COUNT_MK := $(lastword $(MAKEFILE_LIST))

# POWER GOAL WITH BOTH CORRECTIONS
# The sign-off's power figure is off in two known ways. It weights each
# clock-pin energy of an SRAM by the product of the duties of MEN, WEN and
# REN, as if they were independent, which books about half the SRAM clock
# power. It also adds the default internal_power group of a standard-cell
# input pin at full weight on top of the pin's conditional groups, where
# Liberty applies it only in the states that no condition covers, which
# books several mW too much at the flop clock pins.
#
# The bench's workload runs again on the RTL that the revision's sign-off
# configuration names, with a counter beside it that takes the three enables
# at every rising edge of each SRAM port's clock pin. power/power_count.py
# sets the counted energy against the sign-off's figure of the same run,
# takes the default-group excess off with the sign-off's own activity, and
# judges the block's power, so corrected, against the revision's power goal.
POWER_COUNT_RUN      ?= $(BUILD_ROOT)/signoff/tsync-$(REVISION)
POWER_COUNT_WORK     ?= $(abspath $(BUILD_ROOT))/power_count/$(REVISION)
POWER_COUNT_THREADS  ?= 2
POWER_COUNT_TIMEOUT  ?= $(POWER_SIM_TIMEOUT)
POWER_COUNT_CONFIG    = $(call signoff_config,$(REVISION))
SRAM_LIBERTY_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
STDCELL_LIBERTY       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# $(1) field of the bench: design, sources, cases, core_period_ns or macros
power_count_bench = $(shell python3 power/power_count.py bench --config $(POWER_COUNT_CONFIG) --variant $(REVISION) --field $(1))

POWER_COUNT_SOURCES   = $(abspath $(call power_count_bench,sources) power/sram_states.sv)
POWER_COUNT_CASES     = $(abspath $(call power_count_bench,cases))
POWER_COUNT_PERIOD_NS = $(or $(POWER_PERIOD_NS),$(call power_count_bench,core_period_ns))
SRAM_LIBERTY          = $(foreach macro,$(call power_count_bench,macros),$(SRAM_LIBERTY_DIR)/$(macro)_typ_1p20V_25C.lib)
POWER_COUNT_COUNTS    = $(POWER_COUNT_WORK)/counts.txt
POWER_COUNT_ARGS      = --revision $(REVISION) --run $(POWER_COUNT_RUN) --period-ns $(POWER_COUNT_PERIOD_NS)
POWER_COUNT_GOAL      = signoff/$(REVISION).toml

.PHONY: check-power-count check-power-groups check-power-count-selftest

# The release bench reads tests/cases from the folder it runs in and the
# patched bench takes +cases, so the run folder links the cases and both
# plusargs are given.
check-power-count:
	@test -s $(POWER_COUNT_RUN)/power/instances.tsv \
	  || { echo "check-power-count: $(POWER_COUNT_RUN) holds no power figures, the sign-off of $(REVISION) writes them" >&2; exit 1; }
	@for field in sources cases core_period_ns macros; do \
	  python3 power/power_count.py bench --config $(POWER_COUNT_CONFIG) --variant $(REVISION) --field $$field > /dev/null || exit 1; \
	done
	@echo "check-power-count: $(REVISION) on $(call power_count_bench,design), core_clk at $(POWER_COUNT_PERIOD_NS) ns"
	rm -rf $(POWER_COUNT_WORK)
	mkdir -p $(POWER_COUNT_WORK)/tests
	ln -s $(POWER_COUNT_CASES) $(POWER_COUNT_WORK)/tests/cases

# WORKLOAD
	$(call sram_states_sim,tsync_tb sram_states,$(POWER_COUNT_SOURCES),+test=$(POWER_TEST) +cases=$(POWER_COUNT_CASES) \
	  +period_ns=$(POWER_COUNT_PERIOD_NS),$(POWER_COUNT_WORK),$(POWER_COUNT_WORK)/simulation.log)
	grep -q '^BENCH PASS' $(POWER_COUNT_WORK)/simulation.log \
	  || { echo "check-power-count: the workload did not pass, see $(POWER_COUNT_WORK)/simulation.log" >&2; exit 1; }
	grep '^SRAM_' $(POWER_COUNT_WORK)/simulation.log > $(POWER_COUNT_COUNTS)

# POWER
	python3 power/power_count.py report $(POWER_COUNT_ARGS) --counts $(POWER_COUNT_COUNTS) \
	  $(addprefix --liberty ,$(SRAM_LIBERTY)) --stdcell-liberty $(STDCELL_LIBERTY) \
	  --goal-file $(POWER_COUNT_GOAL) --report $(POWER_COUNT_WORK)/report.txt

# DEFAULT GROUPS
# The correction of the default groups holds only if the sign-off weights
# them in full. Standard cells whose outputs are constant carry internal
# power at their input pins alone, and on those the full-weight reading
# must hold every figure of the sign-off within its band of table slews.
POWER_GROUPS_ARGS = --revision $(REVISION) --run $(POWER_COUNT_RUN) --stdcell-liberty $(STDCELL_LIBERTY)

check-power-groups:
	@test -s $(POWER_COUNT_RUN)/power/instances.tsv \
	  || { echo "check-power-groups: $(POWER_COUNT_RUN) holds no power figures, the sign-off of $(REVISION) writes them" >&2; exit 1; }
	mkdir -p $(POWER_COUNT_WORK)
	python3 power/power_count.py groups $(POWER_GROUPS_ARGS) --report $(POWER_COUNT_WORK)/groups.txt

# SELF-TEST
# The report must fail on counts without one state line, on an unreadable
# count, on an empty window, on a sign-off table without one SRAM, on a
# clock condition that names a pin the counter does not sample, on power
# over the goal, on a core_clk period other than the sign-off's, on a
# standard cell that the Liberty lacks, on a flop's default group whose
# table is not one of the input slew, on an unreadable condition of a flop
# clock pin, and on a flop clock pin without activity. The default-group
# readings must fail on a flop whose internal power is halved. The inputs
# are those of the last make check-power-count of the revision.
POWER_COUNT_SELFTEST = $(abspath $(BUILD_ROOT))/power_count/selftest
SRAM_SELFTEST_LIB    = $(POWER_COUNT_SELFTEST)/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib
STDCELL_SELFTEST_LIB = $(POWER_COUNT_SELFTEST)/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_COUNT_LIBERTY  = $(addprefix --liberty ,$(SRAM_LIBERTY)) --stdcell-liberty $(STDCELL_LIBERTY)

# $(1) case, $(2) arguments, $(3) expected message, $(4) command if not the report
define power_count_expect_failure
	if python3 power/power_count.py $(or $(4),report $(POWER_COUNT_ARGS)) $(2) --report $(POWER_COUNT_SELFTEST)/$(1).report \
	  > $(POWER_COUNT_SELFTEST)/$(1).log 2>&1; then echo "power_count.py passed a bad input ($(1))" >&2; exit 1; fi
	grep -m 1 -E '$(3)' $(POWER_COUNT_SELFTEST)/$(1).log
endef

# $(1) run folder of a case, whose instances.tsv, activity and report.json
# link to the revision's own unless the recipe writes them first
define power_count_run_copy
	mkdir -p $(1)/power $(1)/activity
	test -e $(1)/power/instances.tsv || ln -s $(abspath $(POWER_COUNT_RUN))/power/instances.tsv $(1)/power/instances.tsv
	test -e $(1)/activity/activity.tcl || ln -s $(abspath $(POWER_COUNT_RUN))/activity/activity.tcl $(1)/activity/activity.tcl
	ln -s $(abspath $(POWER_COUNT_RUN))/report.json $(1)/report.json
endef

check-power-count-selftest:
	@test -s $(POWER_COUNT_COUNTS) \
	  || { echo "check-power-count-selftest: $(POWER_COUNT_COUNTS) is missing, make check-power-count REVISION=$(REVISION) writes it" >&2; exit 1; }
	rm -rf $(POWER_COUNT_SELFTEST)
	mkdir -p $(POWER_COUNT_SELFTEST)/sram/power $(POWER_COUNT_SELFTEST)/cell/power $(POWER_COUNT_SELFTEST)/activity/activity \
	  $(POWER_COUNT_SELFTEST)/groups/power

# SRAM CASES
	grep -v '^SRAM_STATE u_softbuf2.u_ram A 1 0 1 ' $(POWER_COUNT_COUNTS) > $(POWER_COUNT_SELFTEST)/missing_state.txt
	cp $(POWER_COUNT_COUNTS) $(POWER_COUNT_SELFTEST)/unreadable.txt
	echo 'SRAM_STATE u_sbuf0.u_ram A 1 1 0 many' >> $(POWER_COUNT_SELFTEST)/unreadable.txt
	sed 's/^SRAM_WINDOW .*/SRAM_WINDOW 0.000 0.000/' $(POWER_COUNT_COUNTS) > $(POWER_COUNT_SELFTEST)/empty_window.txt
	awk -F '\t' '$$1 != "u_sbuf3.u_ram"' $(POWER_COUNT_RUN)/power/instances.tsv > $(POWER_COUNT_SELFTEST)/sram/power/instances.tsv
	$(call power_count_run_copy,$(POWER_COUNT_SELFTEST)/sram)
	sed 's/when : "A_MEN  & !A_WEN & A_REN"/when : "A_MEN \& !A_WEN \& A_BIST_EN"/' \
	  $(SRAM_LIBERTY_DIR)/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib > $(SRAM_SELFTEST_LIB)
	! cmp -s $(SRAM_SELFTEST_LIB) $(SRAM_LIBERTY_DIR)/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib
	$(call power_count_expect_failure,missing_state,--counts $(POWER_COUNT_SELFTEST)/missing_state.txt \
	  $(POWER_COUNT_LIBERTY),lacks the state.* 1 0 1)
	$(call power_count_expect_failure,unreadable,--counts $(POWER_COUNT_SELFTEST)/unreadable.txt \
	  $(POWER_COUNT_LIBERTY),cannot read .*many)
	$(call power_count_expect_failure,empty_window,--counts $(POWER_COUNT_SELFTEST)/empty_window.txt \
	  $(POWER_COUNT_LIBERTY),is empty)
	$(call power_count_expect_failure,missing_sram,--counts $(POWER_COUNT_COUNTS) --run $(POWER_COUNT_SELFTEST)/sram \
	  $(POWER_COUNT_LIBERTY),has no SRAM instance u_sbuf3.u_ram)
	$(call power_count_expect_failure,condition,--counts $(POWER_COUNT_COUNTS) --stdcell-liberty $(STDCELL_LIBERTY) \
	  $(addprefix --liberty ,$(filter-out %_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib,$(SRAM_LIBERTY)) $(SRAM_SELFTEST_LIB)),A_BIST_EN.*does not sample)
	printf '[[goal]]\nfigure = "power_mw"\nmax = 1.0\n' > $(POWER_COUNT_SELFTEST)/goal.toml
	$(call power_count_expect_failure,goal,--counts $(POWER_COUNT_COUNTS) --goal-file $(POWER_COUNT_SELFTEST)/goal.toml \
	  $(POWER_COUNT_LIBERTY),POWER COUNT CHECK FAIL)
	$(call power_count_expect_failure,period,--counts $(POWER_COUNT_COUNTS) --period-ns 9.999 \
	  $(POWER_COUNT_LIBERTY),ran core_clk at 9.999)

# STANDARD-CELL CASES
	awk -F '\t' -v OFS='\t' '!renamed && $$2 == "sg13g2_sdfrbpq_1" { $$2 = "sg13g2_sdfrbpq_9"; renamed = 1 } 1' \
	  $(POWER_COUNT_RUN)/power/instances.tsv > $(POWER_COUNT_SELFTEST)/cell/power/instances.tsv
	$(call power_count_run_copy,$(POWER_COUNT_SELFTEST)/cell)
	$(call power_count_expect_failure,missing_cell,--counts $(POWER_COUNT_COUNTS) --run $(POWER_COUNT_SELFTEST)/cell \
	  $(POWER_COUNT_LIBERTY),sg13g2_sdfrbpq_9 .* is not in)
	awk '/^  cell \(/ { flop = /\(sg13g2_sdfrbpq_1\)/ } /^    pin \(/ { clock = flop && /\(CLK\)/ } \
	  clock && opened && /rise_power \(passive_POWER_7x1ds1\)/ { sub(/passive_POWER_7x1ds1/, "POWER_7x7ds1") } \
	  { opened = /internal_power \(\)/ } 1' $(STDCELL_LIBERTY) > $(STDCELL_SELFTEST_LIB)
	! cmp -s $(STDCELL_SELFTEST_LIB) $(STDCELL_LIBERTY)
	$(call power_count_expect_failure,default_table,--counts $(POWER_COUNT_COUNTS) \
	  $(addprefix --liberty ,$(SRAM_LIBERTY)) --stdcell-liberty $(STDCELL_SELFTEST_LIB),sg13g2_sdfrbpq_1/CLK uses POWER_7x7ds1)
	awk '/^  cell \(/ { flop = /\(sg13g2_sdfrbpq_1\)/ } /^    pin \(/ { clock = flop && /\(CLK\)/ } \
	  clock && /when : "\(RESET_B \* SCD \* SCE \* Q\)"/ { sub(/SCE \* Q/, "SCE # Q") } 1' \
	  $(STDCELL_LIBERTY) > $(STDCELL_SELFTEST_LIB)
	! cmp -s $(STDCELL_SELFTEST_LIB) $(STDCELL_LIBERTY)
	$(call power_count_expect_failure,clock_condition,--counts $(POWER_COUNT_COUNTS) \
	  $(addprefix --liberty ,$(SRAM_LIBERTY)) --stdcell-liberty $(STDCELL_SELFTEST_LIB),sg13g2_sdfrbpq_1/CLK: cannot read the condition)
# The activity file escapes $ and brackets in names, so the flop's clock
# line is found with the escapes taken out.
	flop=$$(awk -F '\t' '$$2 == "sg13g2_sdfrbpq_1" { print $$1; exit }' $(POWER_COUNT_RUN)/power/instances.tsv) \
	  && test -n "$$flop" && echo "$$flop" > $(POWER_COUNT_SELFTEST)/activity/flop.txt \
	  && awk -v pin="$$flop.CLK" '{ line = $$0; gsub(/\\/, "", line) } index(line, "set \"::so::activity(" pin ")\"") != 1' \
	  $(POWER_COUNT_RUN)/activity/activity.tcl > $(POWER_COUNT_SELFTEST)/activity/activity/activity.tcl
	! cmp -s $(POWER_COUNT_SELFTEST)/activity/activity/activity.tcl $(POWER_COUNT_RUN)/activity/activity.tcl
	$(call power_count_run_copy,$(POWER_COUNT_SELFTEST)/activity)
	$(call power_count_expect_failure,clock_activity,--counts $(POWER_COUNT_COUNTS) --run $(POWER_COUNT_SELFTEST)/activity \
	  $(POWER_COUNT_LIBERTY),has no entry for .*\.CLK$$)
	grep -q -F "$$(cat $(POWER_COUNT_SELFTEST)/activity/flop.txt).CLK" $(POWER_COUNT_SELFTEST)/clock_activity.log

# DEFAULT-GROUP CASE
# The flop is the first one whose Q is constant and whose clock toggles in
# the sign-off's activity, so the readings take it in.
	awk -F '\t' -v OFS='\t' -v flop=$(POWER_COUNT_SELFTEST)/groups/flop.txt \
	  'FNR == NR { line = $$0; gsub(/\\/, "", line); if (sub(/^set "::so::activity\(/, "", line)) { split(line, parts, /\)" \{| /); \
	  density[parts[1]] = parts[2] } next } \
	  !halved && $$2 == "sg13g2_sdfrbpq_1" && ($$1 ".Q") in density && density[$$1 ".Q"] == 0 && density[$$1 ".CLK"] > 0 \
	  { $$3 /= 2; halved = 1; print $$1 > flop } 1' \
	  $(POWER_COUNT_RUN)/activity/activity.tcl $(POWER_COUNT_RUN)/power/instances.tsv > $(POWER_COUNT_SELFTEST)/groups/power/instances.tsv
	test -s $(POWER_COUNT_SELFTEST)/groups/flop.txt
	$(call power_count_run_copy,$(POWER_COUNT_SELFTEST)/groups)
	$(call power_count_expect_failure,groups,--run $(POWER_COUNT_SELFTEST)/groups,outside reading a,groups $(POWER_GROUPS_ARGS))
	grep -q -F "$$(cat $(POWER_COUNT_SELFTEST)/groups/flop.txt) (sg13g2_sdfrbpq_1)" $(POWER_COUNT_SELFTEST)/groups.log
	@echo "power_count.py failed on every bad input"

endif
