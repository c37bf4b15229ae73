# Included at the end of eco/eco.mk.

# EQUIVALENCE OF THE ECO REFERENCE
# The spliced netlist $(ECO_SYNTH) against the patched RTL, with the release
# synthesis stages as hints. The self-test runs the same job on a copy whose
# first XOR gate of the spliced cone is an XNOR, and expects a difference.
ECO_EQ_DIR     = build/eqcheck_eco1_ref
ECO_EQ_REF     = $(ECO_EQ_DIR)/ref/tsync_ref.v
ECO_EQ_JOB     = tools/eqcheck/eco1_reference.yaml
ECO_EQ_STAGES  = build/synth/stages
ECO_EQ_TIMEOUT = 1800
ECO_EQ_BAD     = $(ECO_EQ_DIR)/bad/tsync_synth.v

.PHONY: eco1-reference-equiv eco1-reference-equiv-selftest

$(ECO_EQ_REF): $(ECO_SRC)/.patched $(ECO_RTL) $(SYNTH_ORDER_FILE)
	mkdir -p $(dir $@)
	gatesyn ref --top tsync --threads 4 $(addprefix --lib ,$(SLOW_LIBS)) $(if $(FARROW_ORDER),-G FARROW_ORDER=$(FARROW_ORDER)) \
	    --remove-port scan_out --findings $@.findings -o $@ -f $(ECO_RTL) > $@.log 2>&1 \
	    || { cat $@.log; rm -f $@; exit 1; }

# $(1) job folder, $(2) netlist
# The exit code is kept in a file for the caller to judge, since the
# self-test expects a failure.
define eco1_equiv_job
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

eco1-reference-equiv: eco1-synth $(ECO_EQ_REF)
	$(call eco1_equiv_job,$(ECO_EQ_DIR)/proof,$(ECO_SYNTH))
	@status=$$(cat $(ECO_EQ_DIR)/proof/exit_code); \
	if [ "$$status" != 0 ]; then \
	  echo "eco1-reference-equiv: $(ECO_SYNTH) is not proved equal to the patched RTL (exit $$status)" >&2; exit 1; fi; \
	echo "eco1-reference-equiv: $(ECO_SYNTH) proved equal to the patched RTL ($(ECO_RTL))"

# Only a difference (exit 1) counts, so that a refused or broken copy
# cannot stand in for one.
eco1-reference-equiv-selftest: eco1-synth $(ECO_EQ_REF)
	mkdir -p $(dir $(ECO_EQ_BAD))
	sed -E '0,/^  sg13g2_xor2_1 (\\eco1_\S+)  \(\.X\(/s//  sg13g2_xnor2_1 \1  (.Y(/' $(ECO_SYNTH) > $(ECO_EQ_BAD)
	@changed=$$(diff $(ECO_SYNTH) $(ECO_EQ_BAD) | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "eco1-reference-equiv-selftest: $$changed lines changed, 1 expected" >&2; exit 1; fi
	@diff $(ECO_SYNTH) $(ECO_EQ_BAD) | grep '^>'
	$(call eco1_equiv_job,$(ECO_EQ_DIR)/selftest,$(ECO_EQ_BAD))
	@status=$$(cat $(ECO_EQ_DIR)/selftest/exit_code); \
	if [ "$$status" != 1 ]; then \
	  echo "eco1-reference-equiv-selftest: the copy with an XNOR ended with exit $$status, 1 expected" >&2; exit 1; fi; \
	grep -q 'NOT-EQUIVALENT' $(ECO_EQ_DIR)/selftest/run.log \
	  || { echo "eco1-reference-equiv-selftest: no NOT-EQUIVALENT verdict" >&2; exit 1; }; \
	echo "eco1-reference-equiv-selftest: the copy with an XNOR in the cone is not equivalent, as expected"
