# Included by the Makefile at the repository root, after power/power_count.mk,
# tools/checks.mk (SIM_CELLS) and checks/checks.mk (SRAM_MODELS). The guard
# lets make -f Makefile -f tools/power_count.mk work either way.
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

endif
