# Tile abstract for the top

set corner $::env(TILE_VIEW_CORNER)
set views $::env(TILE_VIEWS)

# Load one corner only
# With several corners in one session every view gets the slow clock-to-output, which hides hold at the top.
set libraries [dict get [dict create slow $::env(WC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES) \
  typical $::env(TC_NLDM_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(TILE_DB)
puts "tile views: $::env(TILE_DB), $corner corner"

# Propagate the routed tile's clock tree into the arcs
# The top balances each tile's clock pin by the insertion that these arcs carry.
set routed [expr {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""}]
set ::clock_tree_built $routed

# Read the tile's constraints without its driving cells and its scan enable constant
# write_timing_model counts a driving cell on the clock port into every arc (about 25 ps), so the
# set_driving_cell lines are dropped from a copy of the SDC. The case analysis on scan_en_in is dropped
# too, so that the view carries the scan enable's feedthrough and its setup and hold to the tile's SE
# pins and clock gates, which the top times in shift mode.
set channel [open $::env(TILE_SDC)]
set text [read $channel]
close $channel
regsub -all {\\\n} $text " " text
regsub -all -line {^\s*set_driving_cell\s.*$} $text "# driving cell left out" text
regsub -all -line {^\s*set_case_analysis\s.*scan_en_in.*$} $text "# scan enable left free" text
set stripped $views/sic_tile_$corner.sdc
set channel [open $stripped w]
puts $channel $text
close $channel
read_sdc $stripped
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted parasitics of the routed tile, or estimate wires once it is placed
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$routed} {
  read_spef $::env(TILE_SPEF)
  report_parasitic_annotation
  puts "tile views: parasitics from $::env(TILE_SPEF)"
} elseif {$placed} {
  estimate_parasitics -placement
}

# Write the timing model and, once, the abstract
write_timing_model -library_name sic_tile_$corner -cell_name sic_tile $views/sic_tile_$corner.lib
puts "tile views: wrote $views/sic_tile_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sic_tile.lef
  puts "tile views: wrote $views/sic_tile.lef"
}
