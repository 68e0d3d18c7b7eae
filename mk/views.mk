# Hand-off views

# make views collects, for each level, the GDS, the LEF abstract, Liberty at
# SS, TT and FF (each written in a session of its own from the SDC without
# driving cells), the routed netlist, the SPEF and the SDC of each mode with
# its port delays resolved, and writes a manifest with each file's checksum
# and the commit that made it.
# The tile's LEF and Liberty are the ones that the top's flow reads. One set
# of extraction rules serves every corner on this platform, so each level
# has one SPEF.
VIEWS_OUT := $(abspath $(BUILD))/views
VIEW_CORNERS := slow typical fast

.PHONY: views views-tile views-top
views: views-tile views-top
	@cd $(VIEWS_OUT) && { \
		echo "# Hand-off views of Shinyanga-SIC"; \
		echo "commit $$(git -C $(ROOT) rev-parse --short HEAD)$$(git -C $(ROOT) diff --quiet HEAD -- . ':!tb/QUESTIONS.md' || echo ' with uncommitted changes')"; \
		echo "tile build stamp $$(cat $(TILE_WORK)/final.sha)"; \
		echo "top build stamp $$(cat $(TOP_WORK)/final.sha)"; \
		echo; \
		find sic_tile sic_top -type f | sort | xargs sha256sum; \
	} > manifest.txt
	@cat $(VIEWS_OUT)/manifest.txt

views-tile: tile-final top-views
	@echo "== views: sic_tile"
	@mkdir -p $(VIEWS_OUT)/sic_tile
	cp $(TILE_RESULTS)/6_final.gds $(VIEWS_OUT)/sic_tile/sic_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(VIEWS_OUT)/sic_tile/sic_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(VIEWS_OUT)/sic_tile/sic_tile.spef
	cp $(TOP_VIEWS)/sic_tile.lef $(VIEWS_OUT)/sic_tile/sic_tile.lef
	for corner in $(VIEW_CORNERS); do cp $(TOP_VIEWS)/sic_tile_$$corner.lib $(VIEWS_OUT)/sic_tile/; done
	for mode in func shift; do \
		VIEW_DB=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_RESULTS)/6_final.spef VIEW_LIBS= \
		VIEW_SDC=$(ROOT)/constraints/sic_tile/$$mode.sdc VIEW_OUT=$(VIEWS_OUT)/sic_tile/sic_tile_$$mode.sdc \
		$(TILE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/mode_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
		test -s $(VIEWS_OUT)/sic_tile/sic_tile_$$mode.sdc || exit 1; \
	done

views-top: top-final
	@echo "== views: sic_top"
	@mkdir -p $(VIEWS_OUT)/sic_top
	for corner in $(VIEW_CORNERS); do \
		VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEWS=$(VIEWS_OUT)/sic_top \
		VIEW_CORNER=$$corner $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
		|| exit 1; \
		test -s $(VIEWS_OUT)/sic_top/sic_top_$$corner.lib || exit 1; \
	done
	rm -f $(VIEWS_OUT)/sic_top/sic_top_*.sdc
	cp $(TOP_RESULTS)/6_final.gds $(VIEWS_OUT)/sic_top/sic_top.gds
	cp $(TOP_RESULTS)/6_final.v $(VIEWS_OUT)/sic_top/sic_top.v
	cp $(TOP_RESULTS)/6_final.spef $(VIEWS_OUT)/sic_top/sic_top.spef
	for mode in func shift; do \
		VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
		VIEW_LIBS="$(TOP_VIEWS)/sic_tile_slow.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib" \
		VIEW_SDC=$(ROOT)/constraints/sic_top/$$mode.sdc VIEW_OUT=$(VIEWS_OUT)/sic_top/sic_top_$$mode.sdc \
		$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/mode_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
		test -s $(VIEWS_OUT)/sic_top/sic_top_$$mode.sdc || exit 1; \
	done
