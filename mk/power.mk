# Tile power from each tile's own activity

POWER_BUILD ?= $(ROOT)/build/power
POWER_THREADS ?= 4

# Typical Liberty of the three flavours
POWER_PLATFORM_LIBS = $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/tile/config.mk

# Routed tile and its typical parasitics
# ASAP7 has one set of extraction rules, so the flow's SPEF is the typical one that sign-off reads.
POWER_TILE_DB ?= $(TILE_RESULTS)/6_final.odb
POWER_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef

# Sign-off figures that the table is scaled to, from the last sign-off run of each level
# The tile's groups are register, clock and logic. A missing report leaves them empty, and the analysis
# then fails.
POWER_TILE_REPORT ?= $(BUILD)/signoff/sic_tile/report.json
POWER_TOP_REPORT ?= $(BUILD)/signoff/sic_top/report.json
power_figures = $(shell python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	print(" ".join(str(figures[name]) for name in sys.argv[2:]))' $(1) $(2) 2>/dev/null)
POWER_SIGNOFF_TILE_MW ?= $(call power_figures,$(POWER_TILE_REPORT),power_mw)
POWER_SIGNOFF_GROUPS_MW ?= $(call power_figures,$(POWER_TILE_REPORT),sequential_power_mw clock_power_mw \
	combinational_power_mw)
POWER_SIGNOFF_TOP_MW ?= $(call power_figures,$(POWER_TOP_REPORT),power_mw)

# Registers, clock gates, ports and named nets make up 17.7% of the driver pins, so a share under the
# floor means that a group lost its mapping.
POWER_SHARE_FLOOR ?= 15

# POWER_SAIF reuses an earlier dump instead of running the bench. POWER_TILES limits the table to a few
# tiles, tile 0 among them, and then no sums are printed.
.PHONY: tile-power
tile-power:
	@POWER_BUILD=$(abspath $(POWER_BUILD)) POWER_THREADS=$(POWER_THREADS) \
	POWER_DB=$(abspath $(POWER_TILE_DB)) POWER_SPEF=$(abspath $(POWER_TILE_SPEF)) \
	POWER_LIBS="$$($(POWER_PLATFORM_LIBS) print-TC_NLDM_LIB_FILES | cut -d: -f2)" \
	POWER_SCOPE='sic_top_tb.dut.g_tile[%d].u_tile' POWER_TILE_COUNT=16 POWER_TILES='$(POWER_TILES)' \
	POWER_SHARE_FLOOR=$(POWER_SHARE_FLOOR) \
	POWER_SIGNOFF_TILE_MW=$(POWER_SIGNOFF_TILE_MW) POWER_SIGNOFF_GROUPS_MW='$(POWER_SIGNOFF_GROUPS_MW)' \
	POWER_SIGNOFF_TOP_MW=$(POWER_SIGNOFF_TOP_MW) POWER_SAIF=$(POWER_SAIF) \
	bash $(ROOT)/scripts/power/run.sh
