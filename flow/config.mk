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
# SRAMs, whose area is read from the netlist. CELL_AREA_UM2 is the standard
# cell area measured at RTL freeze on the reduced revision's final layout
# (fill and decap left out), in the outline of the planning estimate.
export CELL_AREA_UM2      ?= 622087
export TARGET_UTILIZATION ?= 0.55
export STRIP_FRACTION     ?= 0.1
export CORE_MARGIN         = 17.5
export OUTLINE_TCL        = $(FLOW_DIR)/outline.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan_start.tcl

# SCAN
# Flops are swapped and stitched once, in the base revision. The reduced
# revision starts from the netlist that the stitch writes.
export SCAN_CHAINS = 8
ifeq ($(REVISION),base)
export SCAN_NETLIST          ?= $(RESULTS_DIR)/tsync_scan.v
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
endif

# LOW-POWER REVISIONS
# The gated netlist's clock gates join scan_en in the scan step, which
# fails on a gate whose test enable stays tied.
export LOW_POWER ?= 0
ifeq ($(LOW_POWER),1)
ifeq ($(REVISION),base)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_gates.tcl
endif
endif

# SPEED GRADE
# The grade's revisions place each sample buffer's capture registers at its
# read pins before detailed placement, and move its read clocks up the tree
# once the tree is built (flow/clock_trunk.tcl), READ_CLOCK_EARLY_NS ahead
# of the mean.
# CAPTURE_PLACE = 0 and READ_CLOCK_EARLY_NS = 0 turn the two off, as in the
# grade's first layout.
export GRADE ?=
export CAPTURE_PLACE ?= 1
export READ_CLOCK_EARLY_NS ?= 0.25
ifneq ($(GRADE),)
ifneq ($(CAPTURE_PLACE),0)
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/capture_place.tcl
export CAPTURE_READ_PINS    = B_DOUT*
export CAPTURE_HALO_UM      = $(word 2,$(MACRO_PLACE_HALO))
endif
ifneq ($(READ_CLOCK_EARLY_NS),0)
export READ_CLOCKS_TCL      = $(FLOW_DIR)/read_clocks.tcl
export READ_CLOCK_PIN       = B_CLK
endif
endif

# SPARE CELLS
# About 1% of the cells, in clusters on fixed row positions spread over the
# rows, created in the base revision before global placement and the scan
# stitch. The reduced revision finds them in its netlist and places them.
# Its ties already have the fanout that the base revision gave them.
export SPARE_CLUSTERS      = 32
export SPARE_CLOCK         = core_clk
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl
ifeq ($(REVISION),reduced)
export SKIP_REPAIR_TIE_FANOUT = 1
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
include $(FLOW_DIR)/chip_grid.mk
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL     = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most eight sinks. CTS_ARGS replaces every other CTS variable, so all
# options are given here. CTS_TOOL_ARGS carries the options that only the
# place-and-route tool knows, such as its skew bound.
export CTS_ARGS = -sink_clustering_size 8 -apply_ndr root_only $(CTS_TOOL_ARGS)

# On its final placement the reduced low-power revision's tree cut the free
# leaves at about five sinks each (246 free leaves against 164 in base_lp).
# With a slew aim of 0.1 ns its tree took 775 cells in place of 822, and
# 0.8 mW less at the tree stage. The grade's reduced outline took 905 in
# place of 733 with it, so reduced_lp alone gets the aim.
ifeq ($(LOW_POWER)-$(REVISION)-$(GRADE),1-reduced-)
export CTS_ARGS += -max_slew 0.1
endif

# CLOCK TRUNK
# core_clk runs from its port on a buffered trunk with a non-default rule
# (double width and spacing), north through the west strip and east along
# the middle of the central band to the centroid of its sinks. The tree
# builder then works below the trunk's tap, on chan_clk and on every gated
# clock. CLOCK_TRUNK = 0 leaves the whole tree to the tree builder.
export CLOCK_TRUNK        ?= 1
export CLOCK_TRUNK_PORT    = core_clk
export CLOCK_TRUNK_CELL    = sg13g2_buf_16
export CLOCK_TRUNK_STEP_UM = 750
export CLOCK_GATE_CELL     = sg13g2_slgcp_1
# separate: the gated branches first, in a call of their own; together: one
# call for every branch, so that gated and free sinks and the SRAM pins are
# balanced against each other.
export CLOCK_GATED_TREES  ?= $(if $(filter 1,$(LOW_POWER)),together,separate)
ifeq ($(CLOCK_TRUNK),1)
export CLOCK_TRUNK_TCL     = $(FLOW_DIR)/clock_trunk.tcl
endif
export PRE_CTS_TCL        ?= $(CLOCK_TRUNK_TCL)

# REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the stock repair is skipped and the constraints are read
# again in the hook before repair. SDC_FILE is cleared by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export REPAIR_SDC_FILE       := $(SDC_FILE)

# Hold into the SRAM inputs lost 0.1 ns between the global routes and the
# extracted layout. In the low-power and 130 MHz layouts, the SRAM inputs
# and the ports lost up to 0.15 ns and 0.11 ns of hold between global
# routing and the sign-off's extraction, and the shift and register paths
# at most 0.04 ns. Repair therefore aims 0.1 ns past the check, and 0.2 ns
# at the SRAM inputs and the ports (HOLD_CLASS_EXTRA_NS, set in
# cts_repair.tcl), in both outlines.
ifeq ($(LOW_POWER),1)
export HOLD_SLACK_MARGIN      = 0.1
export HOLD_CLASS_EXTRA_NS    = 0.1
export HOLD_CLASS_MACROS      = $(SAMPLE_SRAM) $(SOFT_SRAM)
else
export HOLD_SLACK_MARGIN      = 0.2
endif
export PORT_BUFFER_CELL       = sg13g2_buf_2

# The reduced revision may only size cells and add buffers, so its repair
# keeps the logic of the base revision's scan-inserted netlist and does not
# rebuild cones behind swapped pins.
ifeq ($(REVISION),reduced)
export SKIP_PIN_SWAP          = 1
endif

# GLOBAL ROUTING
export FASTROUTE_TCL          = $(FLOW_DIR)/fastroute.tcl

# ANTENNAS
# The SRAM abstracts carry no antenna figures, so their pins get diodes
# before global routing. The stock repair after global routing is replaced
# by the hook, which keeps a margin below the ratios.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/macro_antennas.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR    = 1
export ANTENNA_DIODE          = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN   = 30

# DECAP
# Capacitance per cell in pF, simulated at the typical corner (make
# decap-capacitance). The total is five times the capacitance switched in a
# core_clk cycle at the sign-off power (34 mW at 1.2 V and 120 MHz, about
# 200 pF). Clock drivers of drive 8 and more get a window of 15 um to each
# side, one row up and down; each SRAM gets a 15 um band along its pin edge.
# The rest fills the free sites of the densest 50 um bins of logic.
export DECAP_TCL             = $(FLOW_DIR)/decap_cells.tcl
export DECAP_CELLS           = sg13g2_decap_8 0.03547 sg13g2_decap_4 0.01792
export DECAP_TOTAL_PF        = 1000
export DECAP_CLOCK_WINDOW_UM = 15 1
export DECAP_SRAM_BAND_UM    = 15
export DECAP_BIN_UM          = 50

# DETAILED ROUTING
# Decap and fill go in before detailed routing so that the router sees them.
export FILL_CELLS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/fill_cells.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
