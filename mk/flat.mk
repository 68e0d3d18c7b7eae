# Flat timing of both levels

FLAT_WORK ?= $(ROOT)/build/flat
FLAT_TOP_RESULTS ?= $(ROOT)/build/flow/sic_top/results/asap7/sic_top/base
FLAT_TILE_RESULTS ?= $(ROOT)/build/flow/sic_tile/results/asap7/sic_tile/base

# Routed netlists and parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves both corners unless a corner's own is given.
# A tile SPEF variable holds one file for all 16 instances or 16 files in tile order.
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF_SLOW ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TOP_SPEF_FAST ?= $(FLAT_TOP_SPEF_SLOW)
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF_SLOW ?= $(FLAT_TILE_RESULTS)/6_final.spef
FLAT_TILE_SPEF_FAST ?= $(FLAT_TILE_SPEF_SLOW)

# Placed databases for a dry run
# A level without a routed netlist is written out from its placed database and timed on ideal wires.
FLAT_TOP_PLACED ?= $(FLAT_TOP_RESULTS)/3_place.odb
FLAT_TILE_PLACED ?= $(FLAT_TILE_RESULTS)/3_place.odb

# Sessions
# Each session is one sta process on one thread and holds about 12 GB with the tiles' parasitics, so a
# session starts only once FLAT_MEMORY_GB are free.
FLAT_SESSIONS ?= slow-func slow-shift fast-func fast-shift
FLAT_JOBS ?= 2
FLAT_MEMORY_GB ?= 14
FLAT_TIMEOUT ?= 3h

# Liberty of each corner
# The SRAM has a typical view only, which both corners read.
FLAT_PLATFORM_LIBS = $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/tile/config.mk
FLAT_SRAM_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: flat-timing
flat-timing:
	@echo "== flat timing of the top and its tiles, sessions $(FLAT_SESSIONS)"
	@FLAT_WORK=$(FLAT_WORK) FLAT_SESSIONS='$(FLAT_SESSIONS)' FLAT_JOBS=$(FLAT_JOBS) FLAT_TIMEOUT=$(FLAT_TIMEOUT) \
	FLAT_MEMORY_GB=$(FLAT_MEMORY_GB) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PLACED=$(FLAT_TOP_PLACED) \
	FLAT_TOP_SPEF_SLOW='$(FLAT_TOP_SPEF_SLOW)' FLAT_TOP_SPEF_FAST='$(FLAT_TOP_SPEF_FAST)' \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_PLACED=$(FLAT_TILE_PLACED) \
	FLAT_TILE_SPEF_SLOW='$(FLAT_TILE_SPEF_SLOW)' FLAT_TILE_SPEF_FAST='$(FLAT_TILE_SPEF_FAST)' \
	FLAT_LIBERTY_SLOW="$$($(FLAT_PLATFORM_LIBS) print-WC_NLDM_LIB_FILES | cut -d: -f2)" \
	FLAT_LIBERTY_FAST="$$($(FLAT_PLATFORM_LIBS) print-BC_NLDM_LIB_FILES | cut -d: -f2)" \
	FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) FLAT_CONSTRAINTS=$(ROOT)/constraints/sic_top \
	bash $(ROOT)/scripts/flat/run_sessions.sh
