# Branch partition, ubc_branch

export DESIGN_NAME = ubc_branch
export DESIGN_NICKNAME = ubc_branch
export PLATFORM = ihp-sg13g2

BRANCH_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BRANCH_FLOW_DIR)/../..)

# Inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/ubc_branch/ubc_branch.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ubc_branch.func.sdc
export CHECK_SDC := $(SDC_FILE)

# Memories
BRANCH_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(BRANCH_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(BRANCH_MACROS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(BRANCH_MACROS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(BRANCH_MACROS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(BRANCH_MACROS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Cells
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# floorplan.tcl derives the core from the synthesized area at the
# specification's 52% starting utilization, in whole sites and rows, so the
# outline follows the netlist. No CORE_UTILIZATION, CORE_AREA or fixed core
# is given here.
export BRANCH_START_UTILIZATION = 52
export PRE_FLOORPLAN_TCL = $(BRANCH_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BRANCH_FLOW_DIR)/scan_replace.tcl
export MAKE_TRACKS = $(BRANCH_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(BRANCH_FLOW_DIR)/fastroute.tcl
export BRANCH_PIN_ZONE = 240
export PRE_IO_PLACEMENT_TCL = $(BRANCH_FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4

# Macros and keep-outs
export MACRO_PLACEMENT_TCL = $(BRANCH_FLOW_DIR)/macros.tcl
export BRANCH_MACRO_BAND = 130
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(BRANCH_FLOW_DIR)/keepout.tcl

# Power grid
export PDN_TCL = $(BRANCH_FLOW_DIR)/pdn.tcl

# Placement
# A lower density target and timing-driven global placement were chosen for
# the 57% core of release 1.1 (runs/layout-frozen-core.rst). At 52% they were
# tried again, each alone and together, against neither (runs/layout-52pct.rst):
# together they end with more setup slack (+0.87 against +0.81 ns at the end
# of the flow), 280 fewer repair and 33 fewer clock buffers and 7% less power
# in the flow's estimate, for 9% more wire; either alone ended global
# routing with less setup slack than neither. Both are kept.
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BRANCH_FLOW_DIR)/global_place.tcl
export CHECK_MACRO_ORIENTS = RM_IHPSG13_1P_*:R0,MY
export POST_RESIZE_TCL = $(BRANCH_FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(BRANCH_FLOW_DIR)/detail_place.tcl

# Scan chains, stitched after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BRANCH_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = clk_dsp:0-3
export SCAN_PORT_SIDE = south
export SCAN_MAX_FLOPS = 1600

# Clock tree
# Unbounded, the tree builder clocked the SRAMs 0.5 to 0.7 ns ahead of the
# registers to give their read paths time, which the flat skew limit of
# 0.7 ns over both levels cannot afford. Its skew is bounded here, and the
# leaves keep the fanout limit of 8.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.15

# Timing repair
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Finishing
# Decap cells that the filler placement puts in after detailed routing break
# rule M1.b of the kit's deck, so the fill is fill cells alone. The decap is
# placed before detailed routing, by decap.tcl.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# After placement
# Nothing in this section is read before the clock tree, so the placement
# that CI checks does not depend on it.

# Wire capacitance of each corner against the platform's nominal estimates
export BRANCH_CORNER_CAPACITANCE = slow 1.12 fast 0.88

# Clock tree, then timing repair on the built tree with the SDC read again
export PRE_CTS_TCL = $(BRANCH_FLOW_DIR)/wire_rc.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BRANCH_FLOW_DIR)/post_cts.tcl
export BRANCH_REPAIR_SDC := $(SDC_FILE)

# Global routing, with its repair and the antenna repair of the flow
export PRE_GLOBAL_ROUTE_TCL = $(BRANCH_FLOW_DIR)/wire_rc.tcl
export POST_GLOBAL_ROUTE_TCL = $(BRANCH_FLOW_DIR)/global_route.tcl

# Decap, placed after the repairs of global routing and before detailed routing
export BRANCH_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export BRANCH_DECAP_SRAM_REACH = 30
export BRANCH_DECAP_CLOCK_REACH = 10
export BRANCH_DECAP_SPARE_SITES = 8

# Final checks
# The flow drops MACRO_PLACE_HALO after the floorplan, so the final checks
# get it under a name of their own.
export POST_FINAL_REPORT_TCL = $(BRANCH_FLOW_DIR)/final_checks.tcl
export BRANCH_CHECK_HALO := $(MACRO_PLACE_HALO)
