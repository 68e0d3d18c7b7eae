# Top flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW := $(PROJECT_ROOT)/flow/top

export DESIGN_NAME = sic_top
export DESIGN_NICKNAME = sic_top
export PLATFORM = asap7

# Sources
# The design file list names the top's RTL; synthesis reads the files that the top reaches without entering
# the tile, which is a black box from its Liberty view.
ifeq ($(TOP_RTL),)
TOP_RTL := $(shell python3 $(TOP_FLOW)/top_files.py $(PROJECT_ROOT) $(PROJECT_ROOT)/designs/sic_top.json)
endif
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/sic_top/func.sdc

# Macros
# TILE_VIEWS holds the tile's abstract (sic_tile.lef, sic_tile_slow.lib, sic_tile_fast.lib), from the tile's
# database or the stand-in; mk/top.mk sets it.
TILE_VIEWS ?= $(PROJECT_ROOT)/build/flow/sic_top/views
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(TILE_VIEWS)/sic_tile.lef $(SRAM_LEF)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/sic_tile_slow.lib $(SRAM_LIB)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = sic_tile
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Outline
# Two rows of eight tiles east of the top region, with channels, a south margin for the clock spine,
# an east margin for the far-end turn and a north margin; the tile outline is read from its LEF.
export TOP_REGION_WIDTH = 110
export TOP_CHANNEL = 10
export TOP_SOUTH_MARGIN = 10
export TOP_EAST_MARGIN = 10
export TOP_NORTH_MARGIN = 5
export TOP_CORE_INSET = 0.54
TILE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TILE_VIEWS)/sic_tile.lef 2>/dev/null)
ifneq ($(TILE_SIZE),)
TOP_OUTLINE := $(shell python3 $(TOP_FLOW)/outline.py $(TILE_SIZE) $(TOP_REGION_WIDTH) $(TOP_CHANNEL) \
  $(TOP_SOUTH_MARGIN) $(TOP_EAST_MARGIN) $(TOP_NORTH_MARGIN) $(TOP_CORE_INSET))
endif
export DIE_AREA = 0 0 $(word 1,$(TOP_OUTLINE)) $(word 2,$(TOP_OUTLINE))
export CORE_AREA = $(TOP_CORE_INSET) $(TOP_CORE_INSET) $(word 3,$(TOP_OUTLINE)) $(word 4,$(TOP_OUTLINE))
export TOP_TILE_X = $(word 5,$(TOP_OUTLINE))
export TOP_TILE_PITCH = $(word 6,$(TOP_OUTLINE))
export TOP_SOUTH_ROW_Y = $(word 7,$(TOP_OUTLINE))
export TOP_NORTH_ROW_Y = $(word 8,$(TOP_OUTLINE))

# Floorplan
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/supply_check.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# Routability-driven placement is off. Its estimate of routing overflow (about 160) never reached its
# target, and a global route of that placement had no overflow on any layer (top runs, T8).
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/supply_check.tcl

# Timing repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/sic_tile_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/sic_tile_fast.lib $(SRAM_LIB)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1

# Clocks
# clock_tree.tcl builds both clock trees before the tree builder runs. The
# builder is then given the two port nets, which by then drive only buffers,
# so it adds nothing. Timing repair moves from the tree step into cts.tcl,
# which reads the constraints again once the tree exists.
export TILE_VIEWS
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export CTS_ARGS = -clk_nets {clk axil_clk}
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export TOP_SDC_FILE = $(PROJECT_ROOT)/constraints/sic_top/func.sdc
export TOP_SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/sic_top/shift.sdc

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_report.tcl

# Final
# The tiles' GDS is merged into the top's; the SRAM model has no layout.
export ADDITIONAL_GDS = $(TILE_VIEWS)/sic_tile.gds

# Reports
# Skip the flow's metrics at each stage; each stage prints its own summary.
export SKIP_REPORT_METRICS = 1
