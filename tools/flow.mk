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
  REVISION=$(REVISION) SDC_FILE=$(abspath $(FLOW_SDC)) \
  RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(OBJECTS) \
  SCAN_NETLIST=$(abspath $(SCAN_NETLIST)) \
  $(ORFS_REVISION_ARGS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# The reduced revision's netlist already carries the port buffers.
ifeq ($(REVISION),reduced)
ORFS_REVISION_ARGS = DONT_BUFFER_PORTS=1
endif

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
