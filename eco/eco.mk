# Included by the Makefile at the repository root, after tools/flow.mk.

# PATCHED COPY
# The release's RTL, bench, model, tests and checks are copied and patched,
# and the case files are made again from the patched model. The design
# description of the copy names the copy's files from the project's root.
ECO_NAME    = eco1
ECO_DIR     = $(BUILD_ROOT)/$(ECO_NAME)
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCH   = eco/final_pass.patch
ECO_COPIED  = rtl tb model tests checks design.json
ECO_INPUTS := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' 2>/dev/null)
ECO_DESIGN  = $(ECO_DIR)/design.json
ECO_RTL     = $(ECO_DIR)/rtl.f

.PHONY: eco1-source eco1-synth

eco1-source: $(ECO_DESIGN) $(ECO_RTL)

$(ECO_SRC)/.patched: $(ECO_PATCH) $(ECO_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(ECO_PATCH)
	cd $(ECO_SRC) && python3 model/gen_cases.py > $(CURDIR)/$(ECO_DIR)/gen_cases.log 2>&1 \
	  || { tail -n 20 $(CURDIR)/$(ECO_DIR)/gen_cases.log; exit 1; }
	touch $@

$(ECO_DESIGN): $(ECO_SRC)/.patched eco/eco_design.py
	python3 eco/eco_design.py --copy $(ECO_SRC) --output $@

$(ECO_RTL): $(ECO_SRC)/.patched
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' $(ECO_SRC)/rtl/files.f > $@

# Synthesis of the patched RTL. The full resynthesis builds the EM
# multipliers anew, and the equivalence of those with the release's layout
# was left undecided, so the ECO revisions are compared with the release's
# synthesis in which the changed register's input cone is the one that the
# resynthesis builds. The layout never uses either netlist.
ECO_REGISTERS = u_symq.sym_data[31]
ECO_SYNTH     = $(ECO_DIR)/tsync_synth.v

# The synthesis include makes the netlist in a make of its own, which
# knows its rule.
.PHONY: eco1-cone

eco1-synth: $(ECO_RTL)
	$(MAKE) --no-print-directory synth RTL_LIST=$(ECO_RTL) SYNTH_DIR=$(ECO_DIR)/synth
	$(MAKE) --no-print-directory eco1-cone

eco1-cone: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_DIR)/synth/tsync.v build/synth/tsync.v eco/cone_patch.py
	python3 eco/cone_patch.py --old build/synth/tsync.v --new $(ECO_DIR)/synth/tsync.v \
	  --registers '$(ECO_REGISTERS)' --output $@

# METAL-ONLY CHANGE
# The ECO revision starts from the routed database of its release revision
# and keeps its constraints.
# The base revision chooses the spare cells and lists them; the reduced
# revision wires the same instances.
ifneq ($(ECO_OF),)
ECO_RELEASE  = $(abspath $(BUILD_ROOT))/$(ECO_OF)/results
ECO_SPARES   = $(abspath $(BUILD_ROOT))/base_$(ECO_NAME)/results/eco_spares.txt
ECO_CHOOSE   = $(if $(filter base,$(ECO_OF)),1,0)
ECO_SCRIPTS  = eco/final_pass.tcl flow/fastroute.tcl

$(RESULTS)/6_1_fill.odb: $(ECO_RELEASE)/6_final.odb $(ECO_SCRIPTS) $(if $(filter 0,$(ECO_CHOOSE)),$(ECO_SPARES))
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS) $(OBJECTS)
	ECO_DB=$(ECO_RELEASE)/6_final.odb ECO_OUT=$@ ECO_SPARES=$(ECO_SPARES) ECO_CHOOSE=$(ECO_CHOOSE) \
	  ECO_PLAN=$(REPORTS)/eco_plan.txt $(ORFS_RUN) \
	  RUN_SCRIPT=$(CURDIR)/eco/final_pass.tcl RUN_LOG_NAME_STEM=eco_final_pass run
	cp $(ECO_RELEASE)/6_final.sdc $(RESULTS)/6_1_fill.sdc
	cp $(ECO_RELEASE)/6_final.sdc $(RESULTS)/6_final.sdc

# The same change on the base revision's scan-inserted netlist, the netlist
# that both release revisions were placed from, as the reference of the
# reduced ECO revision's frozen logic check.
$(RESULTS)/tsync_scan.v: $(abspath $(BUILD_ROOT))/base/results/tsync_scan.v $(ECO_SCRIPTS) $(ECO_SPARES)
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS) $(OBJECTS)
	ECO_NETLIST=$< ECO_OUT=$@ ECO_SPARES=$(ECO_SPARES) ECO_CHOOSE=0 \
	  ECO_PLAN=$(REPORTS)/eco_plan_scan.txt $(ORFS_RUN) \
	  RUN_SCRIPT=$(CURDIR)/eco/final_pass.tcl RUN_LOG_NAME_STEM=eco_final_pass_scan run
endif

# CHANGED PATHS
# Setup and hold through the tapped nets and into the flag register, before
# the change on the release revision and after it on the ECO revision, at
# the slow and fast corners with the sign-off's parasitics of each.
ECO_CHECK_DIR = $(abspath $(BUILD_ROOT))/checks/$(ECO_NAME)

# $(1) revision, $(2) corner, $(3) its parasitics, $(4) report
define eco_paths
	PATHS_CORNER=$(2) PATHS_DB=$(abspath $(BUILD_ROOT))/$(1)/results/6_final.odb PATHS_SDC=$(abspath $(FLOW_SDC)) \
	  PATHS_SPEF=$(abspath $(BUILD_ROOT))/signoff/tsync-$(1)/parasitics/$(3).spef PATHS_REPORT=$(4) \
	  PATHS_PLAN=$(abspath $(BUILD_ROOT))/$(REVISION)/reports/eco_plan.txt \
	  timeout $(CHECK_TIMEOUT) $(ORFS_RUN) NUM_CORES=$(CHECK_THREADS) \
	  LOG_DIR=$(ECO_CHECK_DIR) REPORTS_DIR=$(ECO_CHECK_DIR) OBJECTS_DIR=$(ECO_CHECK_DIR) \
	  RUN_SCRIPT=$(CURDIR)/eco/report_paths.tcl RUN_LOG_NAME_STEM=$(notdir $(basename $(4))) run > /dev/null 2>&1 \
	  || { tail -n 20 $(ECO_CHECK_DIR)/$(notdir $(basename $(4))).log; exit 1; }
endef

.PHONY: eco1-paths eco1-gds-compare eco1-gds-compare-selftest eco1-frozen-logic eco1-checks

eco1-paths:
	mkdir -p $(ECO_CHECK_DIR)
	$(call eco_paths,$(ECO_OF),slow,slow_1p08V_125C,$(ECO_CHECK_DIR)/paths_$(REVISION)_before_slow.txt)
	$(call eco_paths,$(ECO_OF),fast,fast_1p32V_m40C,$(ECO_CHECK_DIR)/paths_$(REVISION)_before_fast.txt)
	$(call eco_paths,$(REVISION),slow,slow_1p08V_125C,$(ECO_CHECK_DIR)/paths_$(REVISION)_after_slow.txt)
	$(call eco_paths,$(REVISION),fast,fast_1p32V_m40C,$(ECO_CHECK_DIR)/paths_$(REVISION)_after_fast.txt)
	cd $(ECO_CHECK_DIR) && for side in before after; do \
	  echo "$$side"; cat paths_$(REVISION)_$${side}_slow.txt paths_$(REVISION)_$${side}_fast.txt; \
	done | tee paths_$(REVISION).txt
	@awk '$$1 == "PATH" && $$6 + 0 < 0 { bad++ } END { exit bad > 0 }' $(ECO_CHECK_DIR)/paths_$(REVISION).txt \
	  || { echo "eco1-paths: a changed path has negative slack" >&2; exit 1; }

# GDS LAYERS
# Only the signal layers and their vias may differ from the release, fill
# included; the list of those that do is the mask set of the change.
ECO_MASKS  = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO_GDS_RELEASE ?= $(BUILD_ROOT)/$(ECO_OF)/final.gds
ECO_GDS         ?= $(BUILD_ROOT)/$(REVISION)/final.gds
ECO_GDS_REPORT  ?= $(ECO_CHECK_DIR)/gds_$(REVISION).txt

eco1-gds-compare:
	mkdir -p $(ECO_CHECK_DIR)
	timeout $(CHECK_TIMEOUT) $(PYTHON_EXE) eco/compare_gds.py --release $(ECO_GDS_RELEASE) --eco $(ECO_GDS) --top tsync \
	  --layers $(KIT_LAYERS) --allowed $(ECO_MASKS) --threads $(CHECK_THREADS) --report $(ECO_GDS_REPORT) > /dev/null
	grep -E '^(MASKS|GDS LAYER COMPARISON)' $(ECO_GDS_REPORT)

# A box on Activ in a copy of the ECO layout must fail the comparison.
eco1-gds-compare-selftest:
	mkdir -p $(ECO_CHECK_DIR)/selftest
	$(PYTHON_EXE) -c "import klayout.db as k, sys; l = k.Layout(); l.read(sys.argv[1]); \
	  l.cell('tsync').shapes(l.layer(1, 0)).insert(k.Box(0, 0, 2000, 2000)); l.write(sys.argv[2])" \
	  $(ECO_GDS) $(ECO_CHECK_DIR)/selftest/activ_added.gds
	if $(MAKE) --no-print-directory eco1-gds-compare ECO_GDS=$(ECO_CHECK_DIR)/selftest/activ_added.gds \
	  ECO_GDS_REPORT=$(ECO_CHECK_DIR)/selftest/gds_activ_added.txt > $(ECO_CHECK_DIR)/selftest/gds_activ_added.log 2>&1; then \
	  echo "eco1-gds-compare passed a layout with Activ changed" >&2; exit 1; fi
	grep 'NOT ALLOWED' $(ECO_CHECK_DIR)/selftest/gds_activ_added.txt
	grep 'COMPARISON FAIL' $(ECO_CHECK_DIR)/selftest/gds_activ_added.txt

# The reduced ECO revision against the base ECO revision's change on the
# scan-inserted netlist, in a run of the frozen check alone, since a
# configuration holds one frozen table.
eco1-frozen-logic:
	$(MAKE) --no-print-directory $(abspath $(BUILD_ROOT))/base_$(ECO_NAME)/results/tsync_scan.v REVISION=base_$(ECO_NAME)
	signoff run signoff/tsync_eco1.toml -j $(THREADS) -D variant=reduced_eco1 -D part=_netlist \
	  --only frozen --out $(BUILD_ROOT)/signoff/tsync-reduced_eco1-netlist

# PROJECT CHECKS ON THE ECO
# The release's checks on the ECO layouts, the patched RTL and its
# synthesis, with the release's scan chains, each in a folder of its own.
eco1-checks:
	status=0; \
	$(MAKE) --no-print-directory eco1-frozen-logic || status=1; \
	for revision in $(ECO_REVISIONS); do \
	  $(MAKE) --no-print-directory -k eco1-paths eco1-gds-compare REVISION=$$revision || status=1; \
	  $(MAKE) --no-print-directory check-scan REVISION=$$revision CHECK_DIR=$(ECO_CHECK_DIR)/$$revision || status=1; \
	done; \
	$(MAKE) --no-print-directory eco1-gds-compare-selftest REVISION=base_eco1 || status=1; \
	$(MAKE) --no-print-directory -k check-utilization check-latency check-xreset check-xreset-netlist check-pins \
	  REVISION=base_eco1 CHECK_DIR=$(ECO_CHECK_DIR) CHECK_SOURCES=$(ECO_SRC)/ \
	  UTIL_DB=$(BUILD_ROOT)/reduced_eco1/results/6_final.odb XRESET_NETLIST=$(ECO_DIR)/synth/tsync.v \
	  PIN_DEF_BASE=$(BUILD_ROOT)/base_eco1/final.def PIN_DEF_REDUCED=$(BUILD_ROOT)/reduced_eco1/final.def || status=1; \
	exit $$status

# PICTURE OF THE CHANGE
# The region around the new nets of each ECO revision, from its final DEF:
# new nets in blue, tapped nets in orange, the spares used in red.
.PHONY: eco1-pictures

ECO_MAP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef

eco1-pictures:
	for revision in $(ECO_REVISIONS); do \
	  plan=$(BUILD_ROOT)/$$revision/reports/eco_plan.txt; \
	  python3 eco/change_map.py --def $(BUILD_ROOT)/$$revision/final.def $(addprefix --lef ,$(ECO_MAP_LEFS)) \
	    --new 'eco1_.*' --tapped $$(awk '$$1 == "tap" { print $$3 }' $$plan) \
	    --spares $$(awk '$$1 == "spare" { print $$3 }' $$plan) --png runs/eco1_change_$$revision.png || exit 1; \
	done

include tools/eco1_equiv.mk
