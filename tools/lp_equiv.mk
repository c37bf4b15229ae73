# Included by power/power.mk.

# EQUIVALENCE OF THE GATED NETLIST
# The gated netlist, or a placed one (LP_EQ_NETLIST), against the RTL, with
# the stages of the synthesis as hints. The self-test ties low the enable
# of the inferred gate of the descriptor queue's write pointer, which then
# never advances, and the checker must end with a difference (exit 1) or
# find no relation (exit 2); a refused netlist (exit 3) does not count.
# Tying a gate high proves nothing: the step keeps each register's hold
# multiplexer, so such a copy was proved equal.
LP_EQ_DIR     = build/eqcheck_lp
LP_EQ_BAD     = $(LP_EQ_DIR)/bad/tsync.v
LP_EQ_REF     = $(LP_EQ_DIR)/ref/tsync_ref.v
LP_EQ_NETLIST ?= $(LP_NETLIST)
LP_EQ_PROOF   ?= proof
ECO_EQ_TIMEOUT = 1800

# $(1) job folder, $(2) netlist
# The exit code is kept in a file for the caller to judge, since the
# self-test expects a failure.
define equiv_job
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(ECO_EQ_REF) $(1)/in/ref.v
	cp $(ECO_EQ_REF).boxes $(1)/in/ref.v.boxes
	cp -r $(ECO_EQ_STAGES) $(1)/in/stages
	cp $(SLOW_LIBS) $(1)/in/
	python3 tools/eqcheck/drop_outputs.py $(2) $(1)/in/net.v tsync scan_out
	cp $(ECO_EQ_JOB) $(1)/job.yaml
	cd $$(realpath $(1)) && { timeout $(ECO_EQ_TIMEOUT) eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	@grep 'Verdict' $(1)/run.log || echo "eqcheck: no verdict in $(1)/run.log"
	@python3 -c "import json, sys; r = json.load(open(sys.argv[1])); c = r['comparison']; \
	  print('eqcheck: %s, %s of %s compare points compared, %.0f s wall, %.0f s cpu' % (sys.argv[2], \
	  c['compare_points_compared'], c['compare_points_comparable'], r['resources']['wall_s'], r['resources']['cpu_s']))" \
	  $(1)/report.json $(2) 2>/dev/null || echo "eqcheck: no report in $(1)"
endef

.PHONY: lp-equiv lp-equiv-selftest

$(LP_EQ_REF): $(LOWPOWER_RTL) $(RTL_SOURCES) $(SYNTH_ORDER_FILE)
	mkdir -p $(dir $@)
	gatesyn ref --top tsync --threads 4 $(addprefix --lib ,$(SLOW_LIBS)) $(if $(FARROW_ORDER),-G FARROW_ORDER=$(FARROW_ORDER)) \
	    --remove-port scan_out --findings $@.findings -o $@ -f $(LOWPOWER_RTL) > $@.log 2>&1 \
	    || { cat $@.log; rm -f $@; exit 1; }

lp-equiv lp-equiv-selftest: ECO_EQ_STAGES = build/synth/stages
lp-equiv lp-equiv-selftest: ECO_EQ_JOB = tools/eqcheck/lp.yaml
lp-equiv lp-equiv-selftest: ECO_EQ_REF = $(LP_EQ_REF)

lp-equiv: $(LP_EQ_NETLIST) $(LP_EQ_REF)
	$(call equiv_job,$(LP_EQ_DIR)/$(LP_EQ_PROOF),$(LP_EQ_NETLIST))
	@status=$$(cat $(LP_EQ_DIR)/$(LP_EQ_PROOF)/exit_code); \
	if [ "$$status" != 0 ]; then \
	  echo "lp-equiv: $(LP_EQ_NETLIST) is not proved equal to the RTL (exit $$status)" >&2; exit 1; fi; \
	echo "lp-equiv: $(LP_EQ_NETLIST) proved equal to the RTL ($(LOWPOWER_RTL))"

lp-equiv-selftest: $(LP_NETLIST) $(LP_EQ_REF)
	mkdir -p $(dir $(LP_EQ_BAD))
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  name = re.search(r'^GATE (clock_gate_\d+) .*u_descq\.write_ptr_q', open(sys.argv[2]).read(), re.M).group(1); \
	  new, count = re.subn(r'(sg13g2_slgcp_1 %s \(\n    \.CLK\(core_clk\),\n    \.GATE\()[^)]*' % name, r\"\g<1>1'b0\", text); \
	  assert count == 1, name; sys.stdout.write(new); \
	  print('tied the enable of %s low' % name, file=sys.stderr)" $(LP_NETLIST) $(LP_DIR)clock_gates.txt > $(LP_EQ_BAD)
	@changed=$$(diff $(LP_NETLIST) $(LP_EQ_BAD) | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "lp-equiv-selftest: $$changed lines changed, 1 expected" >&2; exit 1; fi
	$(call equiv_job,$(LP_EQ_DIR)/selftest,$(LP_EQ_BAD))
	@status=$$(cat $(LP_EQ_DIR)/selftest/exit_code); \
	if [ "$$status" != 1 ] && [ "$$status" != 2 ]; then \
	  echo "lp-equiv-selftest: the copy with a gate always closed ended with exit $$status, 1 or 2 expected" >&2; exit 1; fi; \
	grep -Eq 'Verdict: (NOT-EQUIVALENT|INCONCLUSIVE)' $(LP_EQ_DIR)/selftest/run.log; \
	echo "lp-equiv-selftest: the copy with a gate always closed was not proved (exit $$status)"

# EQUIVALENCE OF THE SPEED GRADE'S GATED NETLIST
# The same proof on the grade's gated netlist, with the stages of its own
# synthesis as hints.
.PHONY: grade-equiv

grade-equiv: ECO_EQ_STAGES = $(GRADE_SYNTH_DIR)/stages
grade-equiv: ECO_EQ_JOB = tools/eqcheck/lp.yaml
grade-equiv: ECO_EQ_REF = $(LP_EQ_REF)

grade-equiv: $(GRADE_NETLIST) $(LP_EQ_REF)
	$(call equiv_job,$(LP_EQ_DIR)/grade_130,$(GRADE_NETLIST))
	@status=$$(cat $(LP_EQ_DIR)/grade_130/exit_code); \
	if [ "$$status" != 0 ]; then \
	  echo "grade-equiv: $(GRADE_NETLIST) is not proved equal to the RTL (exit $$status)" >&2; exit 1; fi; \
	echo "grade-equiv: $(GRADE_NETLIST) proved equal to the RTL ($(LOWPOWER_RTL))"
