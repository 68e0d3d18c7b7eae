# Four-state reset simulation

.PHONY: reset-sim check-reset

# Control outputs known after both resets, in Icarus
reset-sim:
	@echo "== four-state reset simulation of the top"
	BUILD=$(abspath $(BUILD))/reset bash tests/reset/run.sh

check-reset: reset-sim
