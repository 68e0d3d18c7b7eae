# Sign-off of both levels

# make signoff builds the tile and the top to GDS, ECOs included, runs the
# sign-off command on each level, the tile first because the top's levels
# check reads the tile's run, and then the project's own checks. Every step
# runs even when one before it fails; the summary lists each verdict and the
# target fails if any step did.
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
	echo "== signoff summary, $$(( ($$(date +%s) - start) / 60 )) min after the builds"; \
	cat $(SIGNOFF_SUMMARY); \
	exit $$status
