# Included by the Makefile at the repository root, after power/sram_power.mk,
# tools/checks.mk (SIM_CELLS) and checks/checks.mk (SRAM_MODELS). The guard
# lets make -f Makefile -f tools/sram_power.mk work either way.
ifndef SRAM_POWER_TOOLS_MK
SRAM_POWER_TOOLS_MK := $(lastword $(MAKEFILE_LIST))

# SRAM STATE COUNT
# Poppy elaborates the bench and the state counter as two tops, so neither
# the bench nor the RTL is touched. The SRAM models and the clock gate cell
# run from the kit, without specify blocks.
# $(1) tops, $(2) sources, $(3) plusargs, $(4) run folder, $(5) log
define sram_states_sim
	cd $(4) && timeout $(SRAM_POWER_TIMEOUT) poppy sim -nospecify -DFUNCTIONAL $(2) $(SRAM_MODELS) $(SIM_CELLS) \
	  $(addprefix --top ,$(1)) $(3) --seed 1 --threads $(SRAM_POWER_THREADS) > $(5) 2>&1 \
	  || { status=$$?; tail -n 20 $(5); \
	       test $$status != 124 || echo "sram-power: the simulation timed out after $(SRAM_POWER_TIMEOUT) s" >&2; \
	       echo "sram-power: the simulator exited with $$status" >&2; exit 1; }
endef

endif
