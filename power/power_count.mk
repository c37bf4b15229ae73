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
# at every rising edge of each SRAM port's clock pin. A timing session reads
# the slew of every input pin and the load of every output pin from the final
# database and the sign-off's parasitics of the typical corner.
# power/power_count.py sets the counted energy against the sign-off's figure
# of the same run, takes the default-group excess off input and output pins
# with the sign-off's own activity, at those slews and loads, and judges the
# corrected power plus the bound of what it may still miss against the
# revision's power goal.
POWER_COUNT_RUN      ?= $(BUILD_ROOT)/signoff/tsync-$(REVISION)
POWER_COUNT_WORK     ?= $(abspath $(BUILD_ROOT))/power_count/$(REVISION)
POWER_COUNT_ROOT     ?= .
POWER_COUNT_DB       ?= $(RESULTS)/6_final.odb
POWER_COUNT_SDC      ?= $(FLOW_SDC)
POWER_COUNT_SPEF     ?= $(POWER_COUNT_RUN)/parasitics/typ_1p20V_25C.spef
POWER_COUNT_THREADS  ?= 2
POWER_COUNT_TIMEOUT  ?= $(POWER_SIM_TIMEOUT)
POWER_COUNT_CONFIG    = $(call signoff_config,$(REVISION))
SRAM_LIBERTY_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The sign-off reads the standard cells from the flow's platform, whose copy
# of the typical Liberty differs from the kit's in 188 power tables.
STDCELL_LIBERTY       = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# $(1) field of the bench: design, sources, cases, core_period_ns or macros
power_count_bench = $(shell python3 power/power_count.py bench --config $(POWER_COUNT_CONFIG) --variant $(REVISION) \
  --root $(POWER_COUNT_ROOT) --field $(1))

POWER_COUNT_SOURCES   = $(abspath $(call power_count_bench,sources) power/sram_states.sv)
POWER_COUNT_CASES     = $(abspath $(call power_count_bench,cases))
POWER_COUNT_PERIOD_NS = $(or $(POWER_PERIOD_NS),$(call power_count_bench,core_period_ns))
SRAM_LIBERTY          = $(foreach macro,$(call power_count_bench,macros),$(SRAM_LIBERTY_DIR)/$(macro)_typ_1p20V_25C.lib)
POWER_COUNT_LIBERTIES = $(STDCELL_LIBERTY) $(SRAM_LIBERTY)
POWER_COUNT_COUNTS    = $(POWER_COUNT_WORK)/counts.txt
POWER_COUNT_SLEWS     = $(POWER_COUNT_WORK)/slews.tsv
POWER_COUNT_ARGS      = --revision $(REVISION) --run $(POWER_COUNT_RUN) --period-ns $(POWER_COUNT_PERIOD_NS)
POWER_COUNT_GOAL      = signoff/$(REVISION).toml

.PHONY: check-power-count check-power-count-selftest

# The release bench reads tests/cases from the folder it runs in and the
# patched bench takes +cases, so the run folder links the cases and both
# plusargs are given.
check-power-count:
	@test -s $(POWER_COUNT_RUN)/power/instances.tsv \
	  || { echo "check-power-count: $(POWER_COUNT_RUN) holds no power figures, the sign-off of $(REVISION) writes them" >&2; exit 1; }
	@for input in $(POWER_COUNT_DB) $(POWER_COUNT_SPEF); do \
	  test -s $$input || { echo "check-power-count: $$input is missing" >&2; exit 1; }; \
	done
	@for field in sources cases core_period_ns macros; do \
	  python3 power/power_count.py bench --config $(POWER_COUNT_CONFIG) --variant $(REVISION) --root $(POWER_COUNT_ROOT) \
	    --field $$field > /dev/null || exit 1; \
	done
	@echo "check-power-count: $(REVISION) on $(call power_count_bench,design), core_clk at $(POWER_COUNT_PERIOD_NS) ns"
	rm -rf $(POWER_COUNT_WORK)
	mkdir -p $(POWER_COUNT_WORK)/tests $(POWER_COUNT_WORK)/timing
	ln -s $(POWER_COUNT_CASES) $(POWER_COUNT_WORK)/tests/cases

# SLEWS AND LOADS
	$(call pin_slews_session,$(POWER_COUNT_WORK)/timing,$(POWER_COUNT_SLEWS))

# WORKLOAD
	$(call sram_states_sim,tsync_tb sram_states,$(POWER_COUNT_SOURCES),+test=$(POWER_TEST) +cases=$(POWER_COUNT_CASES) \
	  +period_ns=$(POWER_COUNT_PERIOD_NS),$(POWER_COUNT_WORK),$(POWER_COUNT_WORK)/simulation.log)
	grep -q '^BENCH PASS' $(POWER_COUNT_WORK)/simulation.log \
	  || { echo "check-power-count: the workload did not pass, see $(POWER_COUNT_WORK)/simulation.log" >&2; exit 1; }
	grep '^SRAM_' $(POWER_COUNT_WORK)/simulation.log > $(POWER_COUNT_COUNTS)

# POWER
	python3 power/power_count.py report $(POWER_COUNT_ARGS) --counts $(POWER_COUNT_COUNTS) \
	  $(addprefix --liberty ,$(SRAM_LIBERTY)) --stdcell-liberty $(STDCELL_LIBERTY) --slews $(POWER_COUNT_SLEWS) \
	  --goal-file $(POWER_COUNT_GOAL) --report $(POWER_COUNT_WORK)/report.txt

# SELF-TEST
# The report must fail on counts without one state line, on an unreadable
# count, on an empty window, on a sign-off table without one SRAM, on a
# clock condition that names a pin the counter does not sample, on power
# over the goal, on a core_clk period other than the sign-off's, on a
# standard cell that the Liberty lacks, on a flop's default group whose
# table is not one of the input slew, on an unreadable condition of a flop
# clock pin, on a flop clock pin without activity, on a slew report without
# one pin's slew or one output's load, on an unreadable slew, on a slew
# report that the session did not finish, on a sign-off that read another
# standard-cell Liberty, and on a Liberty without a cell whose output pins
# carry both kinds of group. The inputs are those of the last make
# check-power-count of the revision.
POWER_COUNT_SELFTEST ?= $(abspath $(BUILD_ROOT))/power_count/selftest
SRAM_SELFTEST_LIB    = $(POWER_COUNT_SELFTEST)/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib
STDCELL_SELFTEST_LIB = $(POWER_COUNT_SELFTEST)/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_COUNT_LIBERTY  = $(addprefix --liberty ,$(SRAM_LIBERTY)) --stdcell-liberty $(STDCELL_LIBERTY)
SELFTEST_SLEWS       = $(POWER_COUNT_SELFTEST)/slews

# $(1) case, $(2) arguments, $(3) expected message
define power_count_expect_failure
	if python3 power/power_count.py report $(POWER_COUNT_ARGS) --slews $(POWER_COUNT_SLEWS) $(2) \
	  --report $(POWER_COUNT_SELFTEST)/$(1).report > $(POWER_COUNT_SELFTEST)/$(1).log 2>&1; then \
	  echo "power_count.py passed a bad input ($(1))" >&2; exit 1; fi
	grep -m 1 -E '$(3)' $(POWER_COUNT_SELFTEST)/$(1).log
endef

# $(1) run folder of a case, whose instances.tsv, power script, activity and
# report.json link to the revision's own unless the recipe writes them first
define power_count_run_copy
	mkdir -p $(1)/power $(1)/activity
	test -e $(1)/power/instances.tsv || ln -s $(abspath $(POWER_COUNT_RUN))/power/instances.tsv $(1)/power/instances.tsv
	test -e $(1)/power/power.tcl || ln -s $(abspath $(POWER_COUNT_RUN))/power/power.tcl $(1)/power/power.tcl
	test -e $(1)/activity/activity.tcl || ln -s $(abspath $(POWER_COUNT_RUN))/activity/activity.tcl $(1)/activity/activity.tcl
	ln -s $(abspath $(POWER_COUNT_RUN))/report.json $(1)/report.json
endef

# $(1) case, $(2) instance, $(3) pin, $(4) kind of line: the slew report
# without that line, its END line counting one line less
define power_count_drop_line
	awk -F '\t' -v OFS='\t' -v instance="$(2)" -v pin=$(3) -v kind=$(4) \
	  '$$1 == kind && $$2 == instance && $$3 == pin { dropped = 1; next } \
	  $$1 == "END" { if (kind == "SLEW") $$2 -= dropped; else $$3 -= dropped } 1' \
	  $(POWER_COUNT_SLEWS) > $(SELFTEST_SLEWS)/$(1).tsv
	test "$$(wc -l < $(SELFTEST_SLEWS)/$(1).tsv)" = "$$(($$(wc -l < $(POWER_COUNT_SLEWS)) - 1))"
endef

check-power-count-selftest:
	@for input in $(POWER_COUNT_COUNTS) $(POWER_COUNT_SLEWS); do \
	  test -s $$input || { echo "check-power-count-selftest: $$input is missing, make check-power-count REVISION=$(REVISION) writes it" >&2; exit 1; }; \
	done
	rm -rf $(POWER_COUNT_SELFTEST)
	mkdir -p $(POWER_COUNT_SELFTEST)/sram/power $(POWER_COUNT_SELFTEST)/cell/power $(POWER_COUNT_SELFTEST)/activity/activity \
	  $(POWER_COUNT_SELFTEST)/liberty/power $(POWER_COUNT_SELFTEST)/edited/power $(SELFTEST_SLEWS)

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
# The cases below read an edited copy of the Liberty, which the run folder
# of the case names as the sign-off's.
	sed 's|$(STDCELL_LIBERTY)|$(STDCELL_SELFTEST_LIB)|' $(POWER_COUNT_RUN)/power/power.tcl > $(POWER_COUNT_SELFTEST)/edited/power/power.tcl
	! cmp -s $(POWER_COUNT_SELFTEST)/edited/power/power.tcl $(POWER_COUNT_RUN)/power/power.tcl
	$(call power_count_run_copy,$(POWER_COUNT_SELFTEST)/edited)
	awk '/^  cell \(/ { flop = /\(sg13g2_sdfrbpq_1\)/ } /^    pin \(/ { clock = flop && /\(CLK\)/ } \
	  clock && opened && /rise_power \(passive_POWER_7x1ds1\)/ { sub(/passive_POWER_7x1ds1/, "POWER_7x7ds1") } \
	  { opened = /internal_power \(\)/ } 1' $(STDCELL_LIBERTY) > $(STDCELL_SELFTEST_LIB)
	! cmp -s $(STDCELL_SELFTEST_LIB) $(STDCELL_LIBERTY)
	$(call power_count_expect_failure,default_table,--counts $(POWER_COUNT_COUNTS) --run $(POWER_COUNT_SELFTEST)/edited \
	  $(addprefix --liberty ,$(SRAM_LIBERTY)) --stdcell-liberty $(STDCELL_SELFTEST_LIB),sg13g2_sdfrbpq_1/CLK uses POWER_7x7ds1)
	awk '/^  cell \(/ { flop = /\(sg13g2_sdfrbpq_1\)/ } /^    pin \(/ { clock = flop && /\(CLK\)/ } \
	  clock && /when : "\(RESET_B \* SCD \* SCE \* Q\)"/ { sub(/SCE \* Q/, "SCE # Q") } 1' \
	  $(STDCELL_LIBERTY) > $(STDCELL_SELFTEST_LIB)
	! cmp -s $(STDCELL_SELFTEST_LIB) $(STDCELL_LIBERTY)
	$(call power_count_expect_failure,clock_condition,--counts $(POWER_COUNT_COUNTS) --run $(POWER_COUNT_SELFTEST)/edited \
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

# SLEW CASES
# The flop is the first one whose clock toggles in the sign-off's activity,
# so its clock slew and its Q load are read.
	awk -F '\t' 'FNR == NR { line = $$0; gsub(/\\/, "", line); if (sub(/^set "::so::activity\(/, "", line)) \
	  { split(line, parts, /\)" \{| /); density[parts[1]] = parts[2] } next } \
	  $$2 == "sg13g2_sdfrbpq_1" && density[$$1 ".CLK"] > 0 && density[$$1 ".Q"] > 0 { print $$1; exit }' \
	  $(POWER_COUNT_RUN)/activity/activity.tcl $(POWER_COUNT_RUN)/power/instances.tsv > $(SELFTEST_SLEWS)/flop.txt
	test -s $(SELFTEST_SLEWS)/flop.txt
	$(call power_count_drop_line,missing_slew,$$(cat $(SELFTEST_SLEWS)/flop.txt),CLK,SLEW)
	$(call power_count_expect_failure,missing_slew,--counts $(POWER_COUNT_COUNTS) $(POWER_COUNT_LIBERTY) \
	  --slews $(SELFTEST_SLEWS)/missing_slew.tsv,has no slew for .*/CLK$$)
	grep -q -F "$$(cat $(SELFTEST_SLEWS)/flop.txt)/CLK" $(POWER_COUNT_SELFTEST)/missing_slew.log
	$(call power_count_drop_line,missing_load,$$(cat $(SELFTEST_SLEWS)/flop.txt),Q,LOAD)
	$(call power_count_expect_failure,missing_load,--counts $(POWER_COUNT_COUNTS) $(POWER_COUNT_LIBERTY) \
	  --slews $(SELFTEST_SLEWS)/missing_load.tsv,has no load for .*/Q$$)
	awk -F '\t' -v OFS='\t' '!changed && $$1 == "SLEW" { $$4 = "INF"; changed = 1 } 1' $(POWER_COUNT_SLEWS) \
	  > $(SELFTEST_SLEWS)/unreadable.tsv
	$(call power_count_expect_failure,unreadable_slew,--counts $(POWER_COUNT_COUNTS) $(POWER_COUNT_LIBERTY) \
	  --slews $(SELFTEST_SLEWS)/unreadable.tsv,cannot read .*INF)
	grep -v '^END' $(POWER_COUNT_SLEWS) > $(SELFTEST_SLEWS)/unfinished.tsv
	$(call power_count_expect_failure,unfinished,--counts $(POWER_COUNT_COUNTS) $(POWER_COUNT_LIBERTY) \
	  --slews $(SELFTEST_SLEWS)/unfinished.tsv,has no END line)

# LIBERTY OF THE SIGN-OFF
	sed 's|$(STDCELL_LIBERTY)|$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib|' \
	  $(POWER_COUNT_RUN)/power/power.tcl > $(POWER_COUNT_SELFTEST)/liberty/power/power.tcl
	! cmp -s $(POWER_COUNT_SELFTEST)/liberty/power/power.tcl $(POWER_COUNT_RUN)/power/power.tcl
	$(call power_count_run_copy,$(POWER_COUNT_SELFTEST)/liberty)
	$(call power_count_expect_failure,signoff_liberty,--counts $(POWER_COUNT_COUNTS) --run $(POWER_COUNT_SELFTEST)/liberty \
	  $(POWER_COUNT_LIBERTY),power session did not read)

# MIXED OUTPUT CELL
	grep -q -P '\tsg13g2_a22oi_1\t' $(POWER_COUNT_RUN)/power/instances.tsv
	awk '/^  cell \(/ { skip = /\(sg13g2_a22oi_1\)/ } !skip' $(STDCELL_LIBERTY) > $(STDCELL_SELFTEST_LIB)
	! grep -q 'cell (sg13g2_a22oi_1)' $(STDCELL_SELFTEST_LIB)
	$(call power_count_expect_failure,mixed_cell,--counts $(POWER_COUNT_COUNTS) --run $(POWER_COUNT_SELFTEST)/edited \
	  $(addprefix --liberty ,$(SRAM_LIBERTY)) --stdcell-liberty $(STDCELL_SELFTEST_LIB),sg13g2_a22oi_1 .* is not in)
	@echo "power_count.py failed on every bad input"

endif
