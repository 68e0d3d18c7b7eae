# Tile flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW := $(PROJECT_ROOT)/flow/tile

export DESIGN_NAME = sic_tile
export DESIGN_NICKNAME = sic_tile
export PLATFORM = asap7

# Sources
ifeq ($(TILE_RTL),)
TILE_RTL := $(shell python3 $(TILE_FLOW)/rtl_files.py $(PROJECT_ROOT))
endif
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/sic_tile/func.sdc

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
# ABC's area script maps with the library's delays and recovers area. On the
# same outline, its netlist had 135 ps of setup slack after the clock tree and
# 5.5% less cell area, where the speed script's needed repair to meet timing.
export ABC_AREA = 1

# Floorplan
# Outline from the synthesis with ABC's area script and the xp and x1p cells
# (tile run T21): 5,389.9 um2 of cells and 420.6 um2 more for the scan flops
# make 5,810.5 um2, which at 60% needs a 9,684 um2 core. With the HB cells
# barred (tile run T22 on) synthesis gives 5,401.9 um2, 59.9% of this core. The die is 2:3 with a core margin of
# 0.54 um. Its width is a multiple of the 0.054 um site whose half lies on an
# M5 track (0.012 + 0.048 k), so that the clock pin stays on the track grid in
# both orientations, and its height is whole rows: 81.432 x 122.04 um, 452
# rows, an 80.352 x 120.96 um core (9,719 um2, 59.8%). cell_count.tcl prints
# this outline after each synthesis.
export DIE_AREA = 0 0 81.432 122.04
export CORE_AREA = 0.54 0.54 80.892 121.50
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TILE_FLOW)/resize.tcl
export POST_RESIZE_TCL = $(TILE_FLOW)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/detail_place.tcl

# Repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1

# Clocks
# clock_tree.tcl builds the tree before the tree builder runs. The builder is
# then given the pin's net, which by then drives only the root buffer, so it
# skips it and adds nothing. Timing repair moves from the tree step into
# cts.tcl, which reads the constraints again once the tree exists.
export PRE_CTS_TCL = $(TILE_FLOW)/clock_tree.tcl
export CTS_ARGS = -clk_nets clk
export POST_CTS_TCL = $(TILE_FLOW)/cts.tcl
export TILE_FLOW_DIR = $(TILE_FLOW)
export TILE_SDC_FILE = $(PROJECT_ROOT)/constraints/sic_tile/func.sdc
export TILE_SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/sic_tile/shift.sdc

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route_report.tcl

# Reports
# Skip the flow's metrics at each stage. Timing comes from tile-place-timing.
export SKIP_REPORT_METRICS = 1
