# Included by the Makefile at the repository root, after tools/flow.mk
# (ORFS_RUN), power/power_count.mk, tools/checks.mk (SIM_CELLS) and
# checks/checks.mk (SRAM_MODELS). The guard lets make -f Makefile -f
# tools/power_count.mk work either way.
ifndef POWER_COUNT_TOOLS_MK
POWER_COUNT_TOOLS_MK := $(lastword $(MAKEFILE_LIST))

# SRAM STATE COUNT
# Poppy elaborates the bench and the state counter as two tops, so neither
# the bench nor the RTL is touched. The SRAM models and the clock gate cell
# run from the kit, without specify blocks.
# $(1) tops, $(2) sources, $(3) plusargs, $(4) run folder, $(5) log
define sram_states_sim
	cd $(4) && timeout $(POWER_COUNT_TIMEOUT) poppy sim -nospecify -DFUNCTIONAL $(2) $(SRAM_MODELS) $(SIM_CELLS) \
	  $(addprefix --top ,$(1)) $(3) --seed 1 --threads $(POWER_COUNT_THREADS) > $(5) 2>&1 \
	  || { status=$$?; tail -n 20 $(5); \
	       test $$status != 124 || echo "check-power-count: the simulation timed out after $(POWER_COUNT_TIMEOUT) s" >&2; \
	       echo "check-power-count: the simulator exited with $$status" >&2; exit 1; }
endef

# PIN SLEWS
# laypnr times the final database in a session of the flow's settings. Any
# warning fails the count: laypnr warns of every parasitic net or node that
# it cannot place on the database, and of nets it finds by their pins alone,
# which the sign-off's timer passes by.
# $(1) session folder, $(2) report
define pin_slews_session
	PIN_SLEWS_LIBS="$(POWER_COUNT_LIBERTIES)" PIN_SLEWS_DB=$(abspath $(POWER_COUNT_DB)) PIN_SLEWS_SDC=$(abspath $(POWER_COUNT_SDC)) \
	  PIN_SLEWS_SPEF=$(abspath $(POWER_COUNT_SPEF)) PIN_SLEWS_REPORT=$(2) \
	  timeout $(POWER_COUNT_TIMEOUT) $(ORFS_RUN) NUM_CORES=$(POWER_COUNT_THREADS) \
	  RESULTS_DIR=$(1) LOG_DIR=$(1) REPORTS_DIR=$(1) OBJECTS_DIR=$(1) \
	  RUN_SCRIPT=$(CURDIR)/power/pin_slews.tcl RUN_LOG_NAME_STEM=pin_slews run > /dev/null 2>&1 \
	  || { status=$$?; tail -n 20 $(1)/pin_slews.log; \
	       echo "check-power-count: the timing session exited with $$status" >&2; exit 1; }
	if grep -E '$(PIN_SLEWS_UNREAD)' $(1)/pin_slews.log; then \
	  echo "check-power-count: the timing session warned, see $(1)/pin_slews.log" >&2; exit 1; fi
endef

PIN_SLEWS_UNREAD = \[(WARNING|ERROR) [A-Z]+-[0-9]+\]

endif
