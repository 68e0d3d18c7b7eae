# Top flow

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK ?= $(ROOT)/build/flow/sic_top
TOP_CONFIG := $(ROOT)/flow/top/config.mk
TOP_FLOW := $(ROOT)/flow/top
TOP_VIEWS := $(TOP_WORK)/views
TOP_RESULTS := $(TOP_WORK)/results/asap7/sic_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/sic_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/sic_top/base
TOP_THREADS := 4

# The platform sets DONT_USE_CELLS after the design's settings, so the list goes on ORFS's command line.
# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN, which the scan swap turns into SDFH.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = OMP_NUM_THREADS=$(TOP_THREADS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) TILE_VIEWS=$(TOP_VIEWS) \
	NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	$(if $(TOP_RTL),TOP_RTL='$(TOP_RTL)')
TOP_OPENROAD = OMP_NUM_THREADS=$(TOP_THREADS) openroad -threads $(TOP_THREADS) -no_splash -no_init -exit

# Tile abstract
# From the tile's routed database with its extracted parasitics once the tile flow has one, else from its
# placed or floorplan database; until then a stand-in at the tile's planned outline, with its planned pin
# edges and its port budgets as arcs.
TOP_TILE_RESULTS ?= $(ROOT)/build/flow/sic_tile/results/asap7/sic_tile/base
TOP_TILE_DB ?= $(firstword $(wildcard $(TOP_TILE_RESULTS)/6_final.odb $(TOP_TILE_RESULTS)/3_place.odb \
	$(TOP_TILE_RESULTS)/2_floorplan.odb))
TOP_TILE_SPEF ?= $(if $(filter %/6_final.odb,$(TOP_TILE_DB)),$(TOP_TILE_RESULTS)/6_final.spef)
TOP_TILE_OUTLINE ?= $(wordlist 5,6,$(shell grep '^export DIE_AREA' $(ROOT)/flow/tile/config.mk 2>/dev/null | tr -d '='))

# Stage stamps
# A stamp holds the hash of a stage's inputs: the stamp of the stage before it, the contents of its files,
# its settings and the tool versions. It is rewritten only when that hash changes, so make reruns a stage
# when its inputs change in content, not in date. A missing input file fails the stamp.
# $(1) stamp, $(2) files, $(3) further text
define top_stamp
	@mkdir -p $(dir $(1))
	@{ for file in $(2); do sha256sum < $$file || exit 1; done; echo '$(3)'; } | sha256sum | cut -c1-64 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; \
	 else mv $(1).new $(1); echo "top: inputs of $(notdir $(1:.sha=)) changed"; fi
endef

TOP_TOOLS = $(shell yosys -V) $(shell openroad -version) $(FLOW_HOME)
TOP_SETTINGS = $(TOP_DONT_USE) $(TOP_THREADS) $(TOP_RTL)

.PHONY: FORCE
FORCE:

$(TOP_WORK)/views.sha: FORCE
	$(call top_stamp,$@,$(if $(TOP_TILE_DB),$(TOP_TILE_DB) $(TOP_TILE_SPEF) $(ROOT)/constraints/sic_tile/func.sdc \
		$(TOP_FLOW)/tile_views.tcl,$(ROOT)/rtl/sic_pkg.sv $(ROOT)/rtl/sic_tile.sv $(TOP_FLOW)/tile_stand_in.py), \
		$(TOP_TILE_DB) $(TOP_TILE_OUTLINE) $(TOP_TOOLS))

# The top's own stages follow the tile views' content, not the tile database, so a change inside the tile
# that leaves its abstract and timing views as they were does not rerun the top.
$(TOP_WORK)/synth.sha: $(TOP_WORK)/views.done FORCE
	$(call top_stamp,$@,$(TOP_VIEWS)/sic_tile.lef $(TOP_VIEWS)/sic_tile_*.lib $$($(TOP_ORFS) -s print-VERILOG_FILES | cut -d: -f2) \
		$(TOP_CONFIG) $(TOP_FLOW)/top_files.py $(ROOT)/constraints/sic_top/func.sdc,$(TOP_TOOLS) $(TOP_SETTINGS))

$(TOP_WORK)/floorplan.sha: $(TOP_WORK)/synth.sha FORCE
	$(call top_stamp,$@,$< $(addprefix $(TOP_FLOW)/,scan_swap.tcl outline.py macros.tcl tapcell.tcl pdn.tcl pins.tcl \
		supply_check.tcl layer_rc.tcl checks.tcl))

$(TOP_WORK)/place.sha: $(TOP_WORK)/floorplan.sha FORCE
	$(call top_stamp,$@,$< $(addprefix $(TOP_FLOW)/,post_global_place.tcl scan_stitch.tcl resize.tcl))

$(TOP_WORK)/cts.sha: $(TOP_WORK)/place.sha FORCE
	$(call top_stamp,$@,$< $(addprefix $(TOP_FLOW)/,clock_tree.tcl cts.tcl stage_report.tcl) \
		$(ROOT)/constraints/sic_top/shift.sdc $(TOP_VIEWS)/sic_tile_slow.lib)

$(TOP_WORK)/grt.sha: $(TOP_WORK)/cts.sha FORCE
	$(call top_stamp,$@,$< $(addprefix $(TOP_FLOW)/,global_route.tcl global_route_report.tcl))

$(TOP_WORK)/route.sha: $(TOP_WORK)/grt.sha FORCE
	$(call top_stamp,$@,$<)

$(TOP_WORK)/eco.sha: $(TOP_WORK)/route.sha FORCE
	$(call top_stamp,$@,$< $(addprefix $(TOP_FLOW)/,eco_extract.tcl eco.tcl eco_sizing.tcl eco_route.tcl) $(ROOT)/constraints/sic_top/shift.sdc,$(TOP_ECO_ATTEMPTS))

$(TOP_WORK)/final.sha: $(TOP_WORK)/eco.sha FORCE
	$(call top_stamp,$@,$< $(TOP_VIEWS)/sic_tile.gds)

# Tile views
# Views from the tile's database, or a stand-in
# The choice is made when the recipe runs, so a make that places the tile first still takes its database.
define top_views_from_database
@echo "from the tile's database $(TOP_TILE_DB)"
cp $(TOP_TILE_DB) $(TOP_VIEWS)/sic_tile.odb
$(if $(filter %/6_final.odb,$(TOP_TILE_DB)),cp $(TOP_TILE_RESULTS)/6_final.gds $(TOP_VIEWS)/sic_tile.gds)
for corner in slow fast typical; do \
	TILE_DB=$(TOP_VIEWS)/sic_tile.odb TILE_SPEF=$(TOP_TILE_SPEF) \
	TILE_SDC=$(ROOT)/constraints/sic_tile/func.sdc TILE_VIEWS=$(TOP_VIEWS) \
	TILE_VIEW_CORNER=$$corner $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/tile/config.mk WORK_HOME=$(TOP_WORK)/tile_abstract NUM_CORES=$(TOP_THREADS) \
	run RUN_SCRIPT=$(TOP_FLOW)/tile_views.tcl RUN_LOG_NAME_STEM=tile_views_$$corner || exit 1; \
done
endef

define top_views_stand_in
@echo "stand-in: the tile flow has no floorplan yet"
python3 $(TOP_FLOW)/tile_stand_in.py --package $(ROOT)/rtl/sic_pkg.sv --module $(ROOT)/rtl/sic_tile.sv \
	--width $(word 1,$(TOP_TILE_OUTLINE)) --height $(word 2,$(TOP_TILE_OUTLINE)) --out $(TOP_VIEWS)
endef

$(TOP_WORK)/views.done: $(TOP_WORK)/views.sha
	@echo "== top: tile abstract"
	@rm -f $@
	@mkdir -p $(TOP_VIEWS)
	$(if $(TOP_TILE_DB),$(top_views_from_database),$(top_views_stand_in))
	@cp $< $@

# Synthesis with the tiles and SRAMs as black boxes
$(TOP_WORK)/synth.done: $(TOP_WORK)/synth.sha
	@echo "== top: synthesis"
	@rm -f $@
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	@cp $< $@

# Floorplan, macros, taps, power grid and pin regions
$(TOP_WORK)/floorplan.done: $(TOP_WORK)/floorplan.sha | $(TOP_WORK)/synth.done
	@echo "== top: floorplan"
	@rm -f $@
	$(TOP_ORFS) do-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/checks.tcl RUN_LOG_NAME_STEM=top_checks_floorplan TOP_CHECK_STAGE=floorplan
	@cp $< $@

# Global placement, pin placement, port buffers, scan stitching, electrical repair and legalization
$(TOP_WORK)/place.done: $(TOP_WORK)/place.sha | $(TOP_WORK)/floorplan.done
	@echo "== top: placement"
	@rm -f $@
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/checks.tcl RUN_LOG_NAME_STEM=top_checks_place TOP_CHECK_STAGE=place
	@cp $< $@

# Plan of the designed clock tree on the placed top: root, trunk, riser, spine branch points and taps
.PHONY: top-clock-plan
top-clock-plan: $(TOP_WORK)/place.done
	@echo "== top: clock tree plan"
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/clock_plan.tcl RUN_LOG_NAME_STEM=top_clock_plan

# Designed clock tree, then timing repair in both modes
$(TOP_WORK)/cts.done: $(TOP_WORK)/cts.sha | $(TOP_WORK)/place.done
	@echo "== top: clock tree"
	@rm -f $@
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	@cp $< $@

# Global route with repair at its parasitics
$(TOP_WORK)/grt.done: $(TOP_WORK)/grt.sha | $(TOP_WORK)/cts.done
	@echo "== top: global route"
	@rm -f $@
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-grt
	@cp $< $@

# Detailed route and fill cells
$(TOP_WORK)/route.done: $(TOP_WORK)/route.sha | $(TOP_WORK)/grt.done
	@echo "== top: detailed route"
	@rm -f $@
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@cp $< $@

# ECO on the routed database
# The route runs from the ECO's unrouted database, again while the router
# names new pins without access (flow/top/eco_route.tcl).
TOP_ECO_ATTEMPTS := 6
TOP_ECO_ACCESS = $(TOP_RESULTS)/5_4_eco_access.txt
TOP_ECO_RETRY = $(TOP_RESULTS)/5_4_eco_retry
$(TOP_WORK)/eco.done: $(TOP_WORK)/eco.sha | $(TOP_WORK)/route.done
	@echo "== top: ECO on the routed database"
	@rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@rm -f $(TOP_ECO_ACCESS) $(TOP_ECO_RETRY) $(TOP_LOGS)/5_4_eco_route_*.log
	@for attempt in $$(seq 1 $(TOP_ECO_ATTEMPTS)); do \
		$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$attempt \
			TOP_ECO_ATTEMPT=$$attempt TOP_ECO_LOG=$(TOP_LOGS)/5_4_eco_route_$$attempt.log \
			TOP_ECO_ACCESS=$(TOP_ECO_ACCESS) TOP_ECO_RETRY=$(TOP_ECO_RETRY) || exit 1; \
		test -f $(TOP_ECO_RETRY) || exit 0; \
	done; \
	echo "top: the ECO's route found pins without access in all $(TOP_ECO_ATTEMPTS) attempts"; exit 1
	@cp $< $@

# Final database, extraction, netlist and GDS with the tiles merged
$(TOP_WORK)/final.done: $(TOP_WORK)/final.sha | $(TOP_WORK)/eco.done
	@echo "== top: final database, extraction and GDS"
	@rm -f $@
	$(TOP_ORFS) do-finish do-gds
	@cp $< $@

.PHONY: top-cts top-grt top-route top-eco top-final
top-cts: $(TOP_WORK)/cts.done
	@sed -n '/^== cts summary/,/^== cts end/p' $(TOP_LOGS)/4_1_cts.log | tee $(TOP_REPORTS)/cts_summary.txt
	@grep -q 'tile clock pins' $(TOP_REPORTS)/cts_summary.txt

top-grt: $(TOP_WORK)/grt.done
	@awk '/GRT-0096/ { table = ""; open = 1 } open { table = table $$0 "\n" } open && /^Total/ { open = 0; last = table } \
		END { printf "%s", last }' $(TOP_LOGS)/5_1_grt.log | tee $(TOP_REPORTS)/grt_summary.txt
	@sed -n '/^== grt summary/,/^== grt end/p' $(TOP_LOGS)/5_1_grt.log | tee -a $(TOP_REPORTS)/grt_summary.txt
	@grep -q 'tile clock pins' $(TOP_REPORTS)/grt_summary.txt

top-route: $(TOP_WORK)/route.done
	@grep -E 'DRT-0199|Number of violations' $(TOP_LOGS)/5_2_route.log | tail -2 | tee $(TOP_REPORTS)/route_summary.txt
	@grep -q 'violations' $(TOP_REPORTS)/route_summary.txt

top-eco: $(TOP_WORK)/eco.done
	@{ grep -E '^eco:' $(TOP_LOGS)/5_4_eco.log | tail -4; \
	   for log in $(TOP_LOGS)/5_4_eco_route_*.log; do grep -E '^eco:|violations' $$log | tail -2; done; } \
		| tee $(TOP_REPORTS)/eco_summary.txt
	@grep -q '^eco:' $(TOP_REPORTS)/eco_summary.txt

top-final: $(TOP_WORK)/final.done
	@grep -E 'Clock clk (period|slack)|tns|wns' $(TOP_LOGS)/6_report.log | tee $(TOP_REPORTS)/final_summary.txt
	@test -s $(TOP_RESULTS)/6_final.gds && test -s $(TOP_RESULTS)/6_final.spef

.PHONY: top-views top-synth top-floorplan top-place top-clean
top-views: $(TOP_WORK)/views.done
top-synth: $(TOP_WORK)/synth.done
top-floorplan: $(TOP_WORK)/floorplan.done
top-place: $(TOP_WORK)/place.done

top-clean:
	rm -rf $(TOP_WORK)

# Layout pictures
# Each picture is drawn from a placed database: the top from 3_place.odb of this flow, the tile from
# the tile flow's 3_place.odb. The shapes go through a text file in the build folder.
PICTURES := $(ROOT)/doc/images
PICTURE_SHAPES := $(TOP_WORK)/pictures

.PHONY: pictures
pictures: $(TOP_WORK)/place.done $(TILE_WORK)/place.done
	@echo "== pictures of the placed top and tile"
	@mkdir -p $(PICTURES) $(PICTURE_SHAPES)
	PICTURE_DB=$(TOP_RESULTS)/3_place.odb PICTURE_SHAPES=$(PICTURE_SHAPES)/sic_top.txt \
		$(TOP_OPENROAD) $(TOP_FLOW)/layout_shapes.tcl
	$(PYTHON_EXE) $(TOP_FLOW)/layout_picture.py $(PICTURE_SHAPES)/sic_top.txt $(PICTURES)/sic_top_placed.png \
		--width 1400 --source build/flow/sic_top/results/asap7/sic_top/base/3_place.odb
	PICTURE_DB=$(TILE_RESULTS)/3_place.odb PICTURE_SHAPES=$(PICTURE_SHAPES)/sic_tile.txt \
		$(TOP_OPENROAD) $(TOP_FLOW)/layout_shapes.tcl
	$(PYTHON_EXE) $(TOP_FLOW)/layout_picture.py $(PICTURE_SHAPES)/sic_tile.txt $(PICTURES)/sic_tile_placed.png \
		--width 500 --source build/flow/sic_tile/results/asap7/sic_tile/base/3_place.odb

# Routed layout pictures
# Drawn from each level's final GDS with the routing layers M2 to M7; the tile's GDS comes from the tile flow.
.PHONY: pictures-routed pictures-routed-tile
pictures-routed-tile: $(TILE_WORK)/final.done
	@mkdir -p $(PICTURES)
	$(PYTHON_EXE) $(ROOT)/flow/gds_picture.py $(TILE_RESULTS)/6_final.gds $(PICTURES)/sic_tile_routed.png --width 400

pictures-routed: pictures-routed-tile $(TOP_WORK)/final.done
	$(PYTHON_EXE) $(ROOT)/flow/gds_picture.py $(TOP_RESULTS)/6_final.gds $(PICTURES)/sic_top_routed.png --width 1400
