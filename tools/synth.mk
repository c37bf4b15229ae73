# Included by the Makefile at the repository root.

PDK_ROOT ?= /opt/pdk
IHP_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(IHP_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(IHP_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(IHP_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib

# Empty keeps the RTL default of the top parameter.
FARROW_ORDER ?=
RTL_LIST ?= rtl/files.f
RTL_SOURCES = $(if $(wildcard $(RTL_LIST)),$(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' $(RTL_LIST)))

# SYNTHESIS
# SYNTH_SDC and SYNTH_DEFINES (comma-separated) serve the speed grade.
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/tsync.sdc
SYNTH_DEFINES ?=
SYNTH_NETLIST := $(SYNTH_DIR)/tsync.v

.PHONY: synth synth-ref eqcheck FORCE

synth: $(SYNTH_NETLIST)

# The order is kept in a file that changes only with the order, so a run at
# another order rebuilds the netlist and the reference.
SYNTH_ORDER_FILE := $(SYNTH_DIR)/farrow_order

# The defines join it, so a run with other defines rebuilds them too.
SYNTH_KEY = $(or $(FARROW_ORDER),default)$(if $(SYNTH_DEFINES), $(SYNTH_DEFINES))

$(SYNTH_ORDER_FILE): FORCE
	mkdir -p $(SYNTH_DIR)
	echo '$(SYNTH_KEY)' | cmp -s - $@ || echo '$(SYNTH_KEY)' > $@

# A constraint that names nothing is only a warning in synthesis, so the log
# is searched for it and the netlist is removed.
$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(SYNTH_ORDER_FILE) $(RTL_LIST) $(RTL_SOURCES)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(RTL_LIST) $(SYNTH_DIR) $(or $(FARROW_ORDER),default) $(SYNTH_SDC) '$(SYNTH_DEFINES)' > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	if grep -n 'SDC-002.*$(subst .,\.,$(notdir $(SYNTH_SDC)))' $(SYNTH_DIR)/synth.log; then \
	    echo "synth: $(SYNTH_SDC) has lines that synthesis could not apply"; rm -f $@; exit 1; fi
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/counts.txt

# EQUIVALENCE
# The reference leaves out scan_out, which the RTL ties low and the scan
# stitching rewires, and the netlist copy turns it into an inner wire.
SYNTH_REF := $(SYNTH_DIR)/ref/tsync_ref.v

synth-ref: $(SYNTH_REF)

$(SYNTH_REF): $(SYNTH_ORDER_FILE) $(RTL_LIST) $(RTL_SOURCES)
	mkdir -p $(dir $@)
	gatesyn ref --top tsync $(addprefix --lib ,$(SLOW_LIBS)) $(if $(FARROW_ORDER),-G FARROW_ORDER=$(FARROW_ORDER)) \
	    --remove-port scan_out --findings $@.findings -o $@ -f $(RTL_LIST) > $@.log 2>&1 \
	    || { cat $@.log; exit 1; }

EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_DIR ?= build/eqcheck

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
eqcheck: $(SYNTH_REF) $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(SYNTH_REF) $(EQ_DIR)/in/ref.v
	cp $(SYNTH_REF).boxes $(EQ_DIR)/in/ref.v.boxes
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	cp $(SLOW_LIBS) $(EQ_DIR)/in/
	python3 tools/eqcheck/drop_outputs.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v tsync scan_out
	cp tools/eqcheck/tsync.yaml $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep 'Verdict' run.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: $(EQ_NETLIST) is not proved equal to the RTL (exit $$status)"; fi; \
	    exit $$status
