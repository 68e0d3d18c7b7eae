# Sign-off of both levels

# make signoff builds the tile and the top to GDS, ECOs included, runs the
# sign-off command on each level, the tile first because the top's levels
# check reads the tile's run, and then the project's own checks. Every step
# runs even when one before it fails; the summary lists each verdict and the
# target fails if any step did. The tile-pin-slew step failed on the routed
# top of release 1.0 (84 pins of tile 8 at the far-end turn) and passes on
# top run T25, whose tile buffers its outputs for the turn.
SIGNOFF_OUT := $(BUILD)/signoff

# SIGNOFF_FLAGS=--release judges both levels by the release bars
SIGNOFF_FLAGS ?=
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt

# SLVT share of each level's final database, at most 25%
.PHONY: vt-share
vt-share:
	@for db in $(TILE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb; do \
		VT_DB=$$db VT_LIMIT_PCT=25 openroad -no_splash -no_init -exit $(ROOT)/scripts/vt_share.tcl \
			| grep -E '^(vt|VT)' | tee /dev/stderr | grep -q '^VT PASS' || exit 1; \
	done

# Slew at the tiles' input pins in the routed top, at most the cells' 320 ps
# at SS; sign-off does not judge these pins (scripts/tile_pin_slew.tcl)
PIN_SLEW_LIMIT_PS ?= 320
PIN_SLEW_SPEF ?= $(TOP_RESULTS)/6_final.spef
.PHONY: tile-pin-slew
tile-pin-slew:
	@PIN_SLEW_DB=$(TOP_RESULTS)/6_final.odb PIN_SLEW_SPEF=$(PIN_SLEW_SPEF) \
	PIN_SLEW_SDC=$(ROOT)/constraints/sic_top/func.sdc PIN_SLEW_MASTER=sic_tile PIN_SLEW_LIMIT_PS=$(PIN_SLEW_LIMIT_PS) \
	PIN_SLEW_LIBS="$$($(FLAT_PLATFORM_LIBS) print-WC_NLDM_LIB_FILES | cut -d: -f2) $(TOP_WORK)/views/sic_tile_slow.lib $(FLAT_SRAM_LIB)" \
	openroad -threads 4 -no_splash -no_init -exit $(ROOT)/scripts/tile_pin_slew.tcl \
		| grep -E '^PIN SLEW' | tee /dev/stderr | tail -1 | grep -q '^PIN SLEW PASS'

# ECO stages of both levels, which the final stages include
.PHONY: eco
eco: tile-eco top-eco

.PHONY: signoff signoff-build
signoff-build:
	$(MAKE) --no-print-directory tile-final
	$(MAKE) --no-print-directory top-final

signoff: signoff-build
	@mkdir -p $(SIGNOFF_OUT)
	@start=$$(date +%s); status=0; : > $(SIGNOFF_SUMMARY); \
	step() { \
		name=$$1; shift; echo "== signoff: $$name"; \
		if "$$@" 2>&1 | tee $(SIGNOFF_OUT)/$$name.log; then verdict=pass; else verdict=FAIL; status=1; fi; \
		line=$$(grep -E '^SIGNOFF (PASS|OPEN|FAIL)' $(SIGNOFF_OUT)/$$name.log | tail -1); \
		printf '%-12s %-5s %s\n' "$$name" "$$verdict" "$$line" >> $(SIGNOFF_SUMMARY); \
	}; \
	set -o pipefail; \
	step sic_tile signoff run signoff/sic_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/sic_tile; \
	step sic_top signoff run signoff/sic_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/sic_top; \
	step flat $(MAKE) --no-print-directory flat-timing; \
	step scan $(MAKE) --no-print-directory scan-sim; \
	step reset $(MAKE) --no-print-directory check-reset; \
	step floorplan $(MAKE) --no-print-directory tile-place-checks; \
	step vt $(MAKE) --no-print-directory vt-share; \
	step pinslew $(MAKE) --no-print-directory tile-pin-slew; \
	step mesh $(MAKE) --no-print-directory mesh-drop; \
	step tilepower $(MAKE) --no-print-directory tile-power; \
	echo "== signoff summary, $$(( ($$(date +%s) - start) / 60 )) min after the builds"; \
	cat $(SIGNOFF_SUMMARY); \
	exit $$status
