# Top abstract and timing views

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)

# Load one corner only, with the tile's and the SRAM's views of that corner
# With several corners in one session every view gets the slow clock-to-output, which hides hold.
set libraries [dict get [dict create slow $::env(WC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES) \
  typical $::env(TC_NLDM_LIB_FILES)] $corner]
set sram $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
foreach library [concat $libraries $::env(TILE_VIEWS)/sic_tile_$corner.lib $sram] {
  read_liberty $library
}
read_db $::env(VIEW_DB)
puts "top views: $::env(VIEW_DB), $corner corner"

# Read the constraints without their driving cells, with the tree built
# write_timing_model counts a driving cell on the clock port into every arc, so the set_driving_cell lines
# are dropped from a copy of the SDC. The clocks are propagated, so the arcs carry the insertion delay.
set channel [open $::env(TOP_SDC_FILE)]
set text [read $channel]
close $channel
regsub -all {\\\n} $text " " text
regsub -all -line {^\s*set_driving_cell\s.*$} $text "# driving cell left out" text
set stripped $views/sic_top_$corner.sdc
set channel [open $stripped w]
puts $channel $text
close $channel
set ::clock_tree_built 1
read_sdc $stripped
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# Write the timing model and, once, the abstract
write_timing_model -library_name sic_top_$corner -cell_name sic_top $views/sic_top_$corner.lib
puts "top views: wrote $views/sic_top_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sic_top.lef
  puts "top views: wrote $views/sic_top.lef"
}
