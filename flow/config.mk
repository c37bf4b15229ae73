export DESIGN_NAME     = tsync
export DESIGN_NICKNAME = tsync
export PLATFORM        = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# REVISION
# base or reduced; the reduced outline drops a north strip and reuses the
# base revision's scan-inserted netlist
export REVISION ?= base

# NETLIST AND CONSTRAINTS
export SDC_FILE ?= $(FLOW_DIR)/../constraints/tsync.sdc

# MACROS
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SAMPLE_SRAM   = RM_IHPSG13_2P_512x32_c2_bm_bist
SOFT_SRAM     = RM_IHPSG13_1P_512x16_c2_bm_bist
export SAMPLE_SRAM SOFT_SRAM

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SAMPLE_SRAM).lef $(SRAM_DIR)/lef/$(SOFT_SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SAMPLE_SRAM).gds $(SRAM_DIR)/gds/$(SOFT_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SAMPLE_SRAM)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SOFT_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SAMPLE_SRAM)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(SOFT_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SAMPLE_SRAM)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SOFT_SRAM)_typ_1p20V_25C.lib

# CORNERS
# Setup is timed at the slow corner and hold at both; SLOW_LIB_FILES and
# FAST_LIB_FILES pick up the SRAM views through the ADDITIONAL_*_LIBS lists.
export CORNERS = slow fast

# OUTLINE
# Placed area is standard cells after clock tree and repair plus the eight
# SRAMs, whose area is read from the netlist. Replace CELL_AREA_UM2 by the
# measured figure at RTL freeze.
export CELL_AREA_UM2      ?= 740000
export TARGET_UTILIZATION ?= 0.55
export STRIP_FRACTION     ?= 0.1
export CORE_MARGIN         = 17.5
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl

# SCAN
# Flops are swapped and stitched once, in the base revision. The reduced
# revision starts from the netlist that the stitch writes.
export SCAN_CHAINS = 8
ifeq ($(REVISION),base)
export SCAN_NETLIST          ?= $(RESULTS_DIR)/tsync_scan.v
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
endif

# PINS
# West and east pins share one band, well below the north strip.
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE ?= $(RESULTS_DIR)/tsync_pins.txt
export PORT_BAND_UM    = 400 900
export PIN_LAYER_EAST_WEST   = Metal3
export PIN_LAYER_NORTH_SOUTH = Metal2

# MACRO PLACEMENT
export WEST_STRIP_UM       = 290
export SRAM_CHANNEL_UM     = 40
export MACRO_PLACE_HALO    = 20 10
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# POWER GRID
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL     = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN      = 0.1
