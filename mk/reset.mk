# Four-state reset simulation

.PHONY: reset-sim reset-netlist-sim check-reset

# Control outputs known after both resets, in Icarus
reset-sim:
	@echo "== four-state reset simulation of the top"
	BUILD=$(abspath $(BUILD))/reset bash tests/reset/run.sh

# The same cases on the synthesized top and tile netlists
# The top is synthesized in a make of its own once the tile is placed, as in
# check-early-top, because a make started before that point would take the
# tile's stand-in abstract. The placed stamp also brings the tile's netlist.
RESET_TOP_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
RESET_TILE_NETLIST ?= $(TILE_RESULTS)/1_2_yosys.v

reset-netlist-sim: $(TILE_WORK)/place.done
	$(MAKE) --no-print-directory top-synth
	@echo "== four-state reset simulation of the synthesized top and tiles"
	BUILD=$(abspath $(BUILD))/reset-netlist TOP_NETLIST=$(RESET_TOP_NETLIST) TILE_NETLIST=$(RESET_TILE_NETLIST) \
		bash tests/reset/run.sh netlist

check-reset: reset-sim reset-netlist-sim
