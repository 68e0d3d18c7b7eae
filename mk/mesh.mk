# Drop along the top's M8-M9 mesh

MESH_WORK ?= $(abspath $(BUILD))/mesh
MESH_ODB ?= $(TOP_RESULTS)/6_final.odb
MESH_SIGNOFF ?= $(abspath $(BUILD))/signoff/sic_top

# The technology LEF gives M8 no resistance. M7's, 12.53 ohm/um at its 32 nm width in the platform's
# RC settings, stands in for it, as in sign-off; the kit's extraction rules give M8 0.338.
MESH_SHEET_OHMS ?= 0.401
MESH_VIA_OHMS ?= 6.3
MESH_VOLTS ?= 0.7
MESH_BUDGET_PCT ?= 1.0

# Power that sign-off adds to each macro: the tile's own sign-off run and the SRAM's power.macro_mw
# A missing tile report leaves the tile's figure empty, and the script then fails on the odd list.
MESH_TILE_REPORT ?= $(abspath $(BUILD))/signoff/sic_tile/report.json
MESH_TILE_MW ?= $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	$(MESH_TILE_REPORT) 2>/dev/null)
MESH_MACRO_MW ?= sic_tile $(MESH_TILE_MW) fakeram_256x128 4.0

.PHONY: mesh-drop
mesh-drop:
	@mkdir -p $(MESH_WORK)
	@echo "== drop along the top's M8-M9 mesh"
	@set -o pipefail; cd $(MESH_WORK) && \
	MESH_ODB=$(abspath $(MESH_ODB)) MESH_SIGNOFF=$(abspath $(MESH_SIGNOFF)) MESH_SHEET_OHMS='$(MESH_SHEET_OHMS)' \
	MESH_VIA_OHMS='$(MESH_VIA_OHMS)' MESH_VOLTS='$(MESH_VOLTS)' MESH_BUDGET_PCT='$(MESH_BUDGET_PCT)' \
	MESH_MACRO_MW='$(MESH_MACRO_MW)' \
	openroad -threads 2 -no_splash -no_init -exit $(ROOT)/scripts/mesh_drop.tcl 2>&1 | tee $(MESH_WORK)/mesh_drop.log \
		| grep -E '^(mesh|MESH)'
	@grep -q '^MESH DROP PASS' $(MESH_WORK)/mesh_drop.log
