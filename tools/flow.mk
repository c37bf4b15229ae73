# PLACE AND ROUTE TOOL
# laypnr runs the OpenROAD-flow-scripts stages in place of openroad. Its
# databases are its own, so every stage is also written as DEF for the
# picture, the checks and signoff.
PNR        := $(shell command -v laypnr)
PNR_RUN     = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

ifeq ($(PNR),)
$(error laypnr is not on PATH)
endif

# ORFS CALL
# The netlist comes from synthesis, so 1_2_yosys.v and 1_2_yosys.sdc are
# copied in and marked with -o, which keeps ORFS from remaking them.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) \
  REVISION=$(or $(LP_OF),$(REVISION)) $(if $(LP_OF),LOW_POWER=1) $(if $(GRADE),GRADE=$(GRADE)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(OBJECTS) \
  SCAN_NETLIST=$(abspath $(SCAN_NETLIST)) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# The reduced revision's netlist carries the base revision's port buffers,
# but timing-driven global placement removes every buffer before it places,
# so the ports are buffered again in both revisions.

# A session of the tool with the flow's settings, for reports and checks.
ORFS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) REVISION=$(REVISION) \
  RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(OBJECTS)

# DEF FROM A STAGE DATABASE
define write_def
	ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def \
	  $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/$(1)_def.log 2>&1
endef

# STAGES
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS) $(OBJECTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) do-floorplan
	$(call write_def,2_floorplan)

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call write_def,3_3_place_gp)

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,3_place)

# PLACED NETLIST
$(RESULTS)/%.v: $(RESULTS)/%.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(PNR_RUN) $(FLOW_HOME)/scripts/write_verilog.tcl > $(LOGS)/$*_verilog.log 2>&1

# CHECKS AFTER GLOBAL PLACEMENT
# The timer's warnings while it reads the SDC are kept, and one that
# names an object it cannot find fails the check.
SDC_UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|does nothing)

CHECK_SDC ?= $(FLOW_SDC)

define run_layout_checks
	mkdir -p $(REPORTS)
	CHECK_DB=$(1) CHECK_SDC=$(abspath $(CHECK_SDC)) CHECK_REPORT=$(2) $(ORFS_RUN) \
	  RUN_SCRIPT=$(CURDIR)/flow/checks/layout_checks.tcl RUN_LOG_NAME_STEM=layout_checks run
	@if grep -E '$(SDC_UNMATCHED)' $(LOGS)/layout_checks.log; then \
	  echo "FAIL sdc: the constraints name objects that the netlist lacks" | tee -a $(2); exit 1; fi
	@if ! grep -q '^CHECKS PASS' $(2); then cat $(2); exit 1; fi
endef

# STAGES AFTER PLACEMENT
# The hook before the tree turns the repairs' crosstalk cures off and then
# runs the flow's own hook (the clock trunk). Left unbounded, the tree
# builder spends skew on timing, so its bound leaves 0.2 ns of the
# specification's 0.6 ns for routing. The low-power revisions are held to
# 0.2 ns: at 0.4 ns reduced_lp's tree kept its SRAM clock pins 0.44 ns early
# and took 0.45 mW more clock power than base_lp's balanced tree.
ORFS_BACKEND = $(ORFS) PRE_CTS_TCL=$(CURDIR)/tools/hooks/pre_cts.tcl CTS_TOOL_ARGS="-max_skew $(if $(LP_OF),0.2,0.4)"

CTS_SCRIPTS   = tools/hooks/pre_cts.tcl flow/clock_trunk.tcl flow/read_clocks.tcl flow/cts_repair.tcl
GRT_SCRIPTS   = flow/fastroute.tcl flow/macro_antennas.tcl flow/antennas.tcl
ROUTE_SCRIPTS = flow/fill_cells.tcl flow/decap_cells.tcl

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(ORFS_BACKEND) do-4_1_cts do-4_cts
	$(call write_def,4_cts)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(GRT_SCRIPTS)
	$(ORFS_BACKEND) do-5_1_grt
	$(call write_def,5_1_grt)

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS)
	$(ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,5_route)

# The final report writes the DEF, the netlist and the extracted SPEF.
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The GDS merge is KLayout's, run by the flow from the final DEF and the
# cells' and SRAMs' own GDS.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS_BACKEND) do-gds
