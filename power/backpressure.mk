# Used as make -f Makefile -f power/backpressure.mk power-backpressure
# REVISION=..., after make check-power-count REVISION=... on the revision's
# sign-off. Needs the Makefile's power-estimate and check-power-count
# settings (tools/power.mk, power/power_count.mk).
ifndef POWER_BACKPRESSURE_MK
POWER_BACKPRESSURE_MK := $(lastword $(MAKEFILE_LIST))

# POWER UNDER DECODER BACKPRESSURE
# The sign-off and the count judge the sustained workload. The bench's
# slow_decoder test takes the LLRs late and its stalls test drops sym_ready
# at random, on the same bursts. For each of the three tests, the flow's
# estimate runs on the tree-stage database and the count's RTL simulation
# counts the SRAM clock-pin states. power/backpressure.py moves the counted
# figure of the workload by the estimate's change outside the SRAMs and by
# the counted SRAM change. It is an estimate, not a check of a goal.
BACKPRESSURE_TESTS  = workload slow_decoder stalls
BACKPRESSURE_WORK  ?= $(abspath $(BUILD_ROOT))/power_backpressure/$(REVISION)
BACKPRESSURE_COUNT  = $(POWER_COUNT_WORK)/report.txt
BACKPRESSURE_MAKE   = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: power-backpressure

power-backpressure:
	@grep -q '^POWER COUNT CHECK PASS' $(BACKPRESSURE_COUNT) 2>/dev/null \
	  || { echo "power-backpressure: $(BACKPRESSURE_COUNT) holds no passing count, make check-power-count REVISION=$(REVISION) writes it" >&2; exit 1; }
	rm -rf $(BACKPRESSURE_WORK)
	mkdir -p $(BACKPRESSURE_WORK)
	for test in $(BACKPRESSURE_TESTS); do \
	  $(BACKPRESSURE_MAKE) power-estimate REVISION=$(REVISION) POWER_STAGE=4_cts POWER_TEST=$$test \
	    POWER_REPORT=$(BACKPRESSURE_WORK)/estimate_$$test.txt || exit 1; \
	  mkdir -p $(BACKPRESSURE_WORK)/$$test/tests; \
	  ln -s $(POWER_COUNT_CASES) $(BACKPRESSURE_WORK)/$$test/tests/cases; \
	  ( $(call sram_states_sim,tsync_tb sram_states,$(POWER_COUNT_SOURCES),+test=$$test +cases=$(POWER_COUNT_CASES) \
	    +period_ns=$(POWER_COUNT_PERIOD_NS),$(BACKPRESSURE_WORK)/$$test,$(BACKPRESSURE_WORK)/$$test/simulation.log) ) || exit 1; \
	  grep -q '^BENCH PASS' $(BACKPRESSURE_WORK)/$$test/simulation.log \
	    || { echo "power-backpressure: $$test did not pass, see $(BACKPRESSURE_WORK)/$$test/simulation.log" >&2; exit 1; }; \
	  grep '^SRAM_' $(BACKPRESSURE_WORK)/$$test/simulation.log > $(BACKPRESSURE_WORK)/counts_$$test.txt; \
	done
	python3 power/backpressure.py --revision $(REVISION) --count-report $(BACKPRESSURE_COUNT) --run $(POWER_COUNT_RUN) \
	  $(addprefix --liberty ,$(SRAM_LIBERTY)) \
	  $(foreach test,$(BACKPRESSURE_TESTS),--test $(test):$(BACKPRESSURE_WORK)/estimate_$(test).txt:$(BACKPRESSURE_WORK)/counts_$(test).txt) \
	  --report $(BACKPRESSURE_WORK)/report.txt

# SELF-TEST
# The script must fail on an estimate of another test than the one named,
# on workload counts that differ from the count's, and on a count that did
# not pass. The inputs are those of the last make power-backpressure of the
# revision.
BACKPRESSURE_SELFTEST = $(abspath $(BUILD_ROOT))/power_backpressure/selftest
BACKPRESSURE_ARGS     = --revision $(REVISION) --run $(POWER_COUNT_RUN) $(addprefix --liberty ,$(SRAM_LIBERTY))
BACKPRESSURE_INPUT    = $(BACKPRESSURE_WORK)/$(1)_$(2).txt

# $(1) case, $(2) arguments, $(3) expected message
define backpressure_expect_failure
	if python3 power/backpressure.py $(BACKPRESSURE_ARGS) $(2) --report $(BACKPRESSURE_SELFTEST)/$(1).report \
	  > $(BACKPRESSURE_SELFTEST)/$(1).log 2>&1; then echo "backpressure.py passed a bad input ($(1))" >&2; exit 1; fi
	grep -m 1 -E '$(3)' $(BACKPRESSURE_SELFTEST)/$(1).log
endef

.PHONY: power-backpressure-selftest

power-backpressure-selftest:
	@test -s $(BACKPRESSURE_WORK)/report.txt \
	  || { echo "power-backpressure-selftest: make power-backpressure REVISION=$(REVISION) writes its inputs" >&2; exit 1; }
	rm -rf $(BACKPRESSURE_SELFTEST)
	mkdir -p $(BACKPRESSURE_SELFTEST)
	$(call backpressure_expect_failure,test,--count-report $(BACKPRESSURE_COUNT) \
	  --test workload:$(call BACKPRESSURE_INPUT,estimate,workload):$(call BACKPRESSURE_INPUT,counts,workload) \
	  --test stalls:$(call BACKPRESSURE_INPUT,estimate,workload):$(call BACKPRESSURE_INPUT,counts,stalls),ran \+test=workload. not stalls)
	$(call backpressure_expect_failure,counts,--count-report $(BACKPRESSURE_COUNT) \
	  --test workload:$(call BACKPRESSURE_INPUT,estimate,workload):$(call BACKPRESSURE_INPUT,counts,stalls),counted SRAM clock pins take)
	grep -v '^POWER COUNT CHECK PASS' $(BACKPRESSURE_COUNT) > $(BACKPRESSURE_SELFTEST)/count.txt
	$(call backpressure_expect_failure,count,--count-report $(BACKPRESSURE_SELFTEST)/count.txt \
	  --test workload:$(call BACKPRESSURE_INPUT,estimate,workload):$(call BACKPRESSURE_INPUT,counts,workload),does not end in a passing count)
	@echo "backpressure.py failed on every bad input"

endif
