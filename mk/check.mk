# Checks run on every landing

SIGNOFF_JOBS ?= 8

.PHONY: check check-function check-units check-early-tile check-early-top

# Lock, design description, bench and mutants at both levels
check-function:
	@echo "== signoff: lock, design, bench and mutants (tile and top)"
	signoff run signoff/sic_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-tile-function
	signoff run signoff/sic_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-top-function

# Unit benches of the tile and the swap sequencer
check-units:
	@echo "== unit benches: tile and swap sequencer"
	BUILD=$(abspath $(BUILD))/tile/unit bash tests/tile/run_tile_unit.sh
	BUILD=$(abspath $(BUILD))/swap/bench bash tests/swap/run.sh

# Constraints and taps on the placed tile
check-early-tile: tile-place
	@echo "== signoff: early run on the placed tile"
	signoff run signoff/sic_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-tile-early

# Constraints on the top's synthesized netlist
# The top is synthesized in a make of its own, which reads the tile's placed database that tile-place
# has just written; a make started before that point would take the stand-in abstract.
check-early-top: tile-place
	$(MAKE) --no-print-directory top-synth
	@echo "== signoff: early run on the top's netlist"
	signoff run signoff/sic_top.toml --early $(TOP_WORK)/results/asap7/sic_top/base/1_2_yosys.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-top-early

check: check-function check-units check-early-tile check-early-top check-reset
