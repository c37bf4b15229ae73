# Included by the Makefile at the repository root, beside checks/checks.mk.

# SIMULATOR
# Poppy runs every bench in four states. Netlists run with the kit's cell
# models and no specify blocks, so the chains shift with zero delay.
SIM_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(1) bench top, $(2) sources, $(3) NAME=VALUE parameters of the top,
# $(4) plusargs, $(5) log. A time-out or an exit other than 0 fails.
define simulate
	mkdir -p $(dir $(5))
	timeout $(CHECK_TIMEOUT) poppy sim -DFUNCTIONAL $(2) --top $(1) $(addprefix -G ,$(3)) $(4) \
	  --seed 1 --threads $(CHECK_THREADS) > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }
endef

define simulate_netlist
	mkdir -p $(dir $(5))
	timeout $(CHECK_TIMEOUT) poppy sim -nospecify -DFUNCTIONAL $(2) $(SIM_CELLS) --top $(1) $(addprefix -G ,$(3)) $(4) \
	  --seed 1 --threads $(CHECK_THREADS) > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }
endef

# PLACE AND ROUTE TOOL
# The clock and utilization scripts run in a laypnr session with the flow's
# platform settings, which supply the libraries and LEF files. laypnr reads
# its own databases and DEF alike.

# $(1) database, $(2) SPEF or empty, $(3) report, $(4) log name
define run_clock_check
	mkdir -p $(dir $(3))
	rm -f $(3)
	CLOCK_DB=$(abspath $(1)) CLOCK_SPEF=$(if $(2),$(abspath $(2))) CLOCK_SDC=$(abspath $(FLOW_SDC)) \
	  CLOCK_REPORT=$(3) INSERTION_LIMIT_NS=$(INSERTION_LIMIT_NS) SKEW_LIMIT_NS=$(SKEW_LIMIT_NS) \
	  timeout $(CHECK_TIMEOUT) $(ORFS_RUN) NUM_CORES=$(CHECK_THREADS) \
	  RUN_SCRIPT=$(CURDIR)/checks/clock_tree.tcl RUN_LOG_NAME_STEM=$(4) run > /dev/null 2>&1 \
	  || { tail -n 20 $(LOGS)/$(4).log; exit 1; }
endef

# $(1) database, $(2) report, $(3) log name
define run_utilization_check
	mkdir -p $(dir $(2))
	rm -f $(2)
	UTIL_DB=$(abspath $(1)) UTIL_REPORT=$(2) UTIL_TARGET_PCT=$(UTIL_TARGET_PCT) \
	  UTIL_TOLERANCE_PCT=$(UTIL_TOLERANCE_PCT) UTIL_MACROS=$(UTIL_MACROS) \
	  timeout $(CHECK_TIMEOUT) $(ORFS_RUN) NUM_CORES=$(CHECK_THREADS) \
	  RUN_SCRIPT=$(CURDIR)/checks/utilization.tcl RUN_LOG_NAME_STEM=$(3) run > /dev/null 2>&1 \
	  || { tail -n 20 $(LOGS)/$(3).log; exit 1; }
endef

# The timing view check runs in laypnr sessions of the same kind, one for
# the flat netlist and one for the test top at each corner. It returns the
# session's exit status, since a view that differs from flat timing fails
# the session after it has written its report.
# $(1) flat or view, $(2) corner, $(3) timing view, $(4) work folder
views_session = VIEWS_SIDE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBERTY=$(3) VIEWS_HANDOFF=$(abspath $(HANDOFF_DIR)) \
  VIEWS_WORK=$(4) timeout $(CHECK_TIMEOUT) $(ORFS_RUN) NUM_CORES=$(CHECK_THREADS) \
  LOG_DIR=$(4) REPORTS_DIR=$(4) OBJECTS_DIR=$(4) \
  RUN_SCRIPT=$(CURDIR)/checks/views_timing.tcl RUN_LOG_NAME_STEM=views_$(1)_$(2) run > /dev/null 2>&1

# $(1) corner (slow or fast), $(2) SPEF, $(3) report, $(4) log name
define run_margin_check
	mkdir -p $(dir $(3))
	rm -f $(3)
	MARGIN_CORNER=$(1) MARGIN_DB=$(abspath $(MARGIN_DB)) MARGIN_SDC=$(abspath $(FLOW_SDC)) \
	  MARGIN_SPEF=$(abspath $(2)) MARGIN_REPORT=$(3) \
	  timeout $(CHECK_TIMEOUT) $(ORFS_RUN) NUM_CORES=$(CHECK_THREADS) \
	  LOG_DIR=$(dir $(3)) REPORTS_DIR=$(dir $(3)) OBJECTS_DIR=$(dir $(3)) \
	  RUN_SCRIPT=$(CURDIR)/checks/fill_margin.tcl RUN_LOG_NAME_STEM=$(4) run > /dev/null 2>&1 \
	  || { tail -n 20 $(dir $(3))/$(4).log; exit 1; }
endef

# $(1) DEF, $(2) SPEF, $(3) log name, in the folder of the SPEF
define run_fill_extract
	mkdir -p $(dir $(2))
	rm -f $(2)
	EXTRACT_DEF=$(abspath $(1)) EXTRACT_SPEF=$(abspath $(2)) \
	  timeout $(CHECK_TIMEOUT) $(ORFS_RUN) NUM_CORES=$(CHECK_THREADS) \
	  LOG_DIR=$(dir $(abspath $(2))) REPORTS_DIR=$(dir $(abspath $(2))) OBJECTS_DIR=$(dir $(abspath $(2))) \
	  RUN_SCRIPT=$(CURDIR)/checks/fill_extract.tcl RUN_LOG_NAME_STEM=$(3) run > /dev/null 2>&1 \
	  || { tail -n 20 $(dir $(abspath $(2)))/$(3).log; exit 1; }
	test -s $(2)
endef
