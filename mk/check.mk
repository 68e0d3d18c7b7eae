# Checks run on every landing

SIGNOFF_JOBS ?= 8

.PHONY: check check-function check-early check-model-unit

check-function:
	@echo "== signoff: lock, design, bench (tile and top)"
	signoff run signoff/sic_tile.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-tile-function
	signoff run signoff/sic_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-top-function

check-model-unit:
	@echo "== reference model unit tests"
	python3 model/test_model.py

check: check-model-unit check-function
