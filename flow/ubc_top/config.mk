# Top level, ubc_top

export DESIGN_NAME = ubc_top
export DESIGN_NICKNAME = ubc_top
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# Inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/ubc_top/ubc_top.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ubc_top.four_branch.sdc
export TOP_SDC := $(SDC_FILE)

# Partition views and memories
# The partition is read as its abstract, with one Liberty view per corner,
# each written in a session of its own.
export TOP_PARTITION_CELL = ubc_branch
BRANCH_VIEWS ?= $(PROJECT_ROOT)/build/ubc_branch/views
TOP_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
  $(BRANCH_VIEWS)/ubc_branch.lef
export ADDITIONAL_GDS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/gds/$(m).gds) \
  $(BRANCH_VIEWS)/ubc_branch.gds
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
  $(BRANCH_VIEWS)/ubc_branch_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
  $(BRANCH_VIEWS)/ubc_branch_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
  $(BRANCH_VIEWS)/ubc_branch_typ.lib

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Cells
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The die follows from the partition abstract in floorplan.tcl, so no
# CORE_UTILIZATION or CORE_AREA is given here.
export TOP_CHANNEL = 30
export TOP_MARGIN = 10
export TOP_ASPECT_RATIO = 3
export TOP_SRAM_BAND = 100
export TOP_GRANT_GAP = 160
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_replace.tcl
export MAKE_TRACKS = $(TOP_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# Partitions, SRAMs and keep-outs
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(TOP_FLOW_DIR)/keepout.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/anchors.tcl
export TOP_OUTPUT_CHANNEL = u_branch1 u_branch2
export TOP_SWITCHED_PARTITIONS = u_branch2 u_branch3

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_finish.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export TOP_SCAN_ZONE = 40
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4

# Placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/detail_place.tcl
export TOP_SCAN_DSP_CHAINS = 16 17 18
export TOP_SCAN_RING_CHAINS = 19
export TOP_SCAN_MAX_FLOPS = 1600

# Wire capacitance of each corner against the platform's nominal estimates
export TOP_CORNER_CAPACITANCE = slow 1.12 fast 0.88

# Clock tree
# clock_trunk.tcl builds the clk_dsp trunk and the partition feeds and sets
# the tree builder's arguments; post_cts.tcl balances the two levels, reads
# the SDC again and repairs timing on the built tree.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export TOP_CLOCK_BUFFER = sg13g2_buf_16
export TOP_CLOCK_SEGMENT = 480
export TOP_CLOCK_MAX_SKEW = 0.3
export TOP_CLOCK_BALANCE_STAGES = 10
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CLAMP_BUFFER = sg13g2_buf_4
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_REPAIR_SDC := $(SDC_FILE)

# Timing repair
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl

# Decap, placed after the repairs of global routing and before detailed routing
export TOP_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export TOP_DECAP_SRAM_REACH = 30
export TOP_DECAP_CLOCK_REACH = 10
export TOP_DECAP_SPARE_SITES = 8

# Finishing
# Decap cells that the filler placement puts in after detailed routing break
# rule M1.b of the kit's deck, so the fill is fill cells alone. The decap is
# placed before detailed routing, by decap.tcl.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Hold ECO on the routed database, in the final report's session
# Sign-off times the fast corner at 0.88 times the nominal extraction's
# capacitance and read hold 0.085 ns lower than the final report on the worst
# path, so the ECO repairs to 0.11 ns on the nominal extraction.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/eco.tcl
export TOP_ECO_HOLD_MARGIN = 0.11
export TOP_ECO_FILL_CELLS = $(FILL_CELLS)

# Final report
# The drop of each real supply net is analysed at the slow corner's supply.
export PWR_NETS_VOLTAGES = VDD_AON 1.08 VDD_SW 1.08
export GND_NETS_VOLTAGES = VSS 0.0
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_checks.tcl
export TOP_CLAMP_REACH = 40
