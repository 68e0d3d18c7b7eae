# Scan shift simulation

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BUILD ?= $(ROOT)/build/scan
SCAN_THREADS ?= 3

# Databases and stitch logs of both flows
# The placed databases are the defaults; point these at 6_final.odb for the routed netlists. The top's
# tiles are filled with the netlist of SCAN_TOP_TILE_DB.
SCAN_TILE_DB ?= $(ROOT)/build/flow/sic_tile/results/asap7/sic_tile/base/3_place.odb
SCAN_TOP_DB ?= $(ROOT)/build/flow/sic_top/results/asap7/sic_top/base/3_place.odb
SCAN_TOP_TILE_DB ?= $(SCAN_TILE_DB)
SCAN_TILE_LOG ?= $(ROOT)/build/flow/sic_tile/logs/asap7/sic_tile/base/3_3_place_gp.log
SCAN_TOP_LOG ?= $(ROOT)/build/flow/sic_top/logs/asap7/sic_top/base/3_3_place_gp.log

SCAN_RUN = SCAN_BUILD=$(abspath $(SCAN_BUILD)) SCAN_THREADS=$(SCAN_THREADS) \
	SCAN_TILE_DB=$(abspath $(SCAN_TILE_DB)) SCAN_TOP_DB=$(abspath $(SCAN_TOP_DB)) \
	SCAN_TOP_TILE_DB=$(abspath $(SCAN_TOP_TILE_DB)) SCAN_TILE_LOG=$(abspath $(SCAN_TILE_LOG)) \
	SCAN_TOP_LOG=$(abspath $(SCAN_TOP_LOG)) bash $(ROOT)/scripts/scan/run.sh

.PHONY: scan-sim scan-sim-tile scan-sim-top

# Run both levels, and fail if either fails
scan-sim:
	@status=0; \
	for level in tile top; do \
		$(SCAN_RUN) $$level || status=1; \
	done; \
	exit $$status

scan-sim-tile:
	@$(SCAN_RUN) tile

scan-sim-top:
	@$(SCAN_RUN) top
