# Tile flow

TILE_WORK ?= $(ROOT)/build/flow/sic_tile
TILE_CONFIG := $(ROOT)/flow/tile/config.mk
TILE_RESULTS := $(TILE_WORK)/results/asap7/sic_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/sic_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/sic_tile/base
TILE_THREADS := 6

# The platform sets DONT_USE_CELLS after the design's settings, so the tile's
# list goes on ORFS's command line. DFFHQx4 has no scan twin, so synthesis must
# map to DFFHQN, which the floorplan swaps for SDFH. The platform's list also
# bars the xp and x1p drives, the smallest cells of the library; the tile
# allows them but bars the HB hold buffers among them. Repair used those as
# fanout buffers too, and a read select of the row state then crossed twelve
# buffers and missed setup by 10.1 ps (tile run T21).
TILE_DONT_USE := SDF* ICG* DFFHQx4* HB*

# Synthesis maps to LVT and RVT only. Given SLVT, ABC's area script put 43% of
# the cells in SLVT against the specification's 25%; the floorplan's repair
# swaps to SLVT only where a path needs it.
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_SL

TILE_ORFS_WITH = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) \
	NUM_CORES=$(TILE_THREADS) DONT_USE_CELLS='$(1)' \
	$(if $(TILE_RTL),TILE_RTL='$(TILE_RTL)')
TILE_ORFS = $(call TILE_ORFS_WITH,$(TILE_DONT_USE))
TILE_OPENROAD = openroad -threads $(TILE_THREADS) -no_splash -no_init -exit
TILE_OPENROAD_HALF = openroad -threads $(shell echo $$(($(TILE_THREADS) / 2))) -no_splash -no_init -exit

# Stage stamps
# A stamp holds the hash of a stage's inputs: the stamp of the stage before it,
# the contents of its files, its paragraphs of config.mk and the tool versions.
# It is rewritten only when that hash changes, so make reruns a stage when its
# inputs change in content, not in date.
# $(1) stamp, $(2) files, $(3) config.mk paragraphs, $(4) further text
define tile_stamp
	@mkdir -p $(TILE_WORK)
	@{ for file in $(2); do sha256sum < $$file; done; \
	   for title in $(3); do awk -v RS= -v title="# $$title" '{ split($$0, lines, "\n") } lines[1] == title' $(TILE_CONFIG); done; \
	   echo '$(4)'; } | sha256sum | cut -c1-64 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; \
	 else mv $(1).new $(1); echo "tile: inputs of $(notdir $(1:.sha=)) changed"; fi
endef

TILE_TOOLS = $(shell yosys -V) $(shell openroad -version) $(FLOW_HOME)

.PHONY: FORCE
FORCE:

$(TILE_WORK)/synth.sha: FORCE
	$(call tile_stamp,$@,$$($(TILE_ORFS) -s print-VERILOG_FILES | cut -d: -f2) \
		$(ROOT)/constraints/sic_tile/func.sdc $(addprefix $(ROOT)/flow/tile/,cell_count.tcl rtl_files.py), \
		Sources Synthesis,$(TILE_TOOLS) $(TILE_SYNTH_DONT_USE))

$(TILE_WORK)/floorplan.sha: $(TILE_WORK)/synth.sha FORCE
	$(call tile_stamp,$@,$< $(addprefix $(ROOT)/flow/tile/,scan_swap.tcl pdn.tcl pins.tcl), \
		Floorplan Repair Reports)

$(TILE_WORK)/place.sha: $(TILE_WORK)/floorplan.sha FORCE
	$(call tile_stamp,$@,$< $(addprefix $(ROOT)/flow/tile/,scan_stitch.tcl resize.tcl post_resize.tcl output_drive.tcl detail_place.tcl),Placement)

$(TILE_WORK)/cts.sha: $(TILE_WORK)/place.sha FORCE
	$(call tile_stamp,$@,$< $(addprefix $(ROOT)/flow/tile/,clock_tree.tcl cts.tcl output_drive.tcl stage_report.tcl) \
		$(ROOT)/constraints/sic_tile/shift.sdc,Repair Clocks)

$(TILE_WORK)/grt.sha: $(TILE_WORK)/cts.sha FORCE
	$(call tile_stamp,$@,$< $(addprefix $(ROOT)/flow/tile/,global_route.tcl global_route_report.tcl),Routing)

$(TILE_WORK)/route.sha: $(TILE_WORK)/grt.sha FORCE
	$(call tile_stamp,$@,$<,Routing)

$(TILE_WORK)/eco.sha: $(TILE_WORK)/route.sha FORCE
	$(call tile_stamp,$@,$< $(addprefix $(ROOT)/flow/tile/,eco_extract.tcl eco.tcl) $(ROOT)/constraints/sic_tile/func.sdc)

$(TILE_WORK)/final.sha: $(TILE_WORK)/eco.sha FORCE
	$(call tile_stamp,$@,$<,Reports)

# Synthesis
$(TILE_WORK)/synth.done: $(TILE_WORK)/synth.sha
	@echo "== tile: synthesis"
	@rm -f $@
	$(TILE_ORFS) clean_synth
	$(call TILE_ORFS_WITH,$(TILE_SYNTH_DONT_USE)) synth
	TILE_DB=$(TILE_RESULTS)/1_synth.odb $(TILE_OPENROAD) -log $(TILE_REPORTS)/synth_cells.log \
		-metrics $(TILE_REPORTS)/synth_cells.json $(ROOT)/flow/tile/cell_count.tcl \
		| tee $(TILE_REPORTS)/synth_cells.txt
	@cp $< $@

# Floorplan, scan swap, power grid and pins
$(TILE_WORK)/floorplan.done: $(TILE_WORK)/floorplan.sha $(TILE_WORK)/synth.done
	@echo "== tile: floorplan"
	@rm -f $@
	$(TILE_ORFS) do-floorplan
	@cp $< $@

# Global placement, scan stitching, buffering and legalization
$(TILE_WORK)/place.done: $(TILE_WORK)/place.sha $(TILE_WORK)/floorplan.done
	@echo "== tile: placement"
	@rm -f $@
	$(TILE_ORFS) do-place
	@cp $< $@

# Clock tree, then timing repair in both modes
$(TILE_WORK)/cts.done: $(TILE_WORK)/cts.sha $(TILE_WORK)/place.done
	@echo "== tile: clock tree"
	@rm -f $@
	$(TILE_ORFS) clean_cts
	$(TILE_ORFS) do-cts
	@cp $< $@

# Global route with repair at its parasitics
$(TILE_WORK)/grt.done: $(TILE_WORK)/grt.sha $(TILE_WORK)/cts.done
	@echo "== tile: global route"
	@rm -f $@
	$(TILE_ORFS) clean_route
	$(TILE_ORFS) do-grt
	@cp $< $@

# Detailed route and fill cells
$(TILE_WORK)/route.done: $(TILE_WORK)/route.sha $(TILE_WORK)/grt.done
	@echo "== tile: detailed route"
	@rm -f $@
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@cp $< $@

# ECO on the routed database
$(TILE_WORK)/eco.done: $(TILE_WORK)/eco.sha $(TILE_WORK)/route.done
	@echo "== tile: ECO on the routed database"
	@rm -f $@
	$(TILE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/tile/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(TILE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/tile/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@cp $< $@

# Final database, extraction, netlist and GDS
$(TILE_WORK)/final.done: $(TILE_WORK)/final.sha $(TILE_WORK)/eco.done
	@echo "== tile: final database, extraction and GDS"
	@rm -f $@
	$(TILE_ORFS) do-finish do-gds
	@cp $< $@

.PHONY: tile-synth tile-floorplan tile-place tile-place-checks tile-place-timing tile-clean
.PHONY: tile-cts tile-grt tile-route tile-eco tile-final
tile-synth: $(TILE_WORK)/synth.done
tile-floorplan: $(TILE_WORK)/floorplan.done
tile-place: tile-place-checks tile-place-timing

# Checks on the placed tile
# The flow's own checks (constraints, placement, supplies) and the floorplan
# rules run on every call, also when the placement is current.
TILE_PLACED := $(TILE_RESULTS)/3_place.odb
TILE_VARS := $(TILE_WORK)/objects/asap7/sic_tile/base/vars.tcl
tile-place-checks: $(TILE_WORK)/place.done
	@echo "== tile: flow checks on the placed tile"
	rm -f $(TILE_VARS:.tcl=).*
	$(TILE_ORFS) -s vars >/dev/null
	@# The two modes are checked side by side on half the threads each
	@cd $(TILE_WORK); status=0; \
	for mode in func shift; do \
		TILE_VARS=$(TILE_VARS) TILE_DB=$(TILE_PLACED) TILE_SDC=$(ROOT)/constraints/sic_tile/$$mode.sdc \
		$(TILE_OPENROAD_HALF) -log $(TILE_REPORTS)/flow_checks_$$mode.log $(ROOT)/flow/tile/check_flow.tcl >/dev/null & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for mode in func shift; do \
		echo "== tile: $$mode constraints, log $(TILE_REPORTS)/flow_checks_$$mode.log"; \
		grep -E '^(==|pass|FAIL|FLOW|  )' $(TILE_REPORTS)/flow_checks_$$mode.log; \
		grep -q '^FLOW CHECKS PASS' $(TILE_REPORTS)/flow_checks_$$mode.log || status=1; \
	done; \
	exit $$status
	@echo "== tile: floorplan and scan rules"
	cd $(TILE_WORK) && TILE_VARS=$(TILE_VARS) \
		TILE_DB=$(TILE_PLACED) TILE_FLOORPLAN_DB=$(TILE_RESULTS)/2_floorplan.odb \
		$(TILE_OPENROAD) -log $(TILE_REPORTS)/check_floorplan.log $(ROOT)/scripts/check_floorplan.tcl

# Setup timing at placement, grouped by register bus
tile-place-timing: $(TILE_WORK)/place.done | tile-place-checks
	@echo "== tile: timing at placement, report $(TILE_REPORTS)/place_timing.txt"
	@cd $(TILE_WORK) && TILE_VARS=$(TILE_VARS) TILE_DB=$(TILE_PLACED) \
		TILE_SDC=$(ROOT)/constraints/sic_tile/func.sdc \
		$(TILE_OPENROAD) -log $(TILE_REPORTS)/place_timing.log $(ROOT)/flow/tile/timing_report.tcl >/dev/null
	@sed -n '/^== summary/,/^== worst/p' $(TILE_REPORTS)/place_timing.log | grep -v '^\[' | tee $(TILE_REPORTS)/place_timing.txt

# Stage summaries
# Each summary is printed by the stage's own session, with the parasitics of
# that stage: placement estimates after the tree, global routes after global
# route. The router's violation count closes detailed route.
tile-cts: $(TILE_WORK)/cts.done
	@sed -n '/^== cts summary/,/^== cts end/p' $(TILE_LOGS)/4_1_cts.log | tee $(TILE_REPORTS)/cts_summary.txt
	@grep -q '^insertion' $(TILE_REPORTS)/cts_summary.txt

tile-grt: $(TILE_WORK)/grt.done
	@awk '/GRT-0096/ { table = ""; open = 1 } open { table = table $$0 "\n" } open && /^Total/ { open = 0; last = table } \
		END { printf "%s", last }' $(TILE_LOGS)/5_1_grt.log | tee $(TILE_REPORTS)/grt_summary.txt
	@sed -n '/^== grt summary/,/^== grt end/p' $(TILE_LOGS)/5_1_grt.log | tee -a $(TILE_REPORTS)/grt_summary.txt
	@grep -q '^insertion' $(TILE_REPORTS)/grt_summary.txt

tile-route: $(TILE_WORK)/route.done
	@grep -E 'DRT-0199|Number of violations' $(TILE_LOGS)/5_2_route.log | tail -2 | tee $(TILE_REPORTS)/route_summary.txt
	@grep -q 'violations' $(TILE_REPORTS)/route_summary.txt

tile-eco: $(TILE_WORK)/eco.done
	@grep -E '^eco:' $(TILE_LOGS)/5_4_eco.log | tee $(TILE_REPORTS)/eco_summary.txt
	@grep -q 'drivers swapped' $(TILE_REPORTS)/eco_summary.txt

tile-final: $(TILE_WORK)/final.done
	@grep -E 'IR drop|Worstcase voltage' $(TILE_LOGS)/6_report.log | tee $(TILE_REPORTS)/final_summary.txt
	@test -s $(TILE_RESULTS)/6_final.gds && test -s $(TILE_RESULTS)/6_final.spef

# Area and power of the routed tile by unit, cell and power group
# Reads the instance power of the tile's last sign-off run.
TILE_POWER_TABLE ?= $(BUILD)/signoff/sic_tile/power/instances.tsv
.PHONY: tile-breakdown
tile-breakdown:
	python3 $(ROOT)/scripts/tile_breakdown.py $(TILE_RESULTS)/6_final.v $(TILE_POWER_TABLE) \
		"$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef" | tee $(TILE_REPORTS)/breakdown.txt
	@grep -q '^BREAKDOWN total' $(TILE_REPORTS)/breakdown.txt

tile-clean:
	rm -rf $(TILE_WORK)
