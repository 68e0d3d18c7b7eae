# Tile ECO on the routed database

# The routed and filled database is read with the parasitics that
# eco_extract.tcl extracted from its wires. Every net whose loads see a slew
# within the margin of the limit gets its driver swapped for the same cell in
# SLVT. The swap keeps the cell's footprint and pins, so no cell moves and no
# wire changes; the final stage writes the GDS again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Read the functional constraints with the tree built
# Free the scan enable, as sign-off judges the slew on its net in both modes.
# Under the case analysis its loads have no slew, and in tile run T22 the
# clock gates' SE pins went out at 330 ps unseen.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
unset_case_analysis [get_ports scan_en_in]

# Read the extracted wires into each corner
# Parasitics extracted in the session reach only part of a two-corner timer:
# the slow corner then saw 169 ps of slew where sign-off, one corner at a
# time, saw 322 ps. eco_extract.tcl writes them in a session of its own.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# Find the loads within the margin of the slew limit
# The limit is the Liberty's default (320 ps at SS). A tighter limit on the
# design lists the near misses as violators too.
set slew_limit 320.0
set slew_margin 0.05
set_max_transition [expr {$slew_limit * (1.0 - $slew_margin)}] [current_design]
utl::redirectStringBegin
report_check_types -max_slew -violators
set report [utl::redirectStringEnd]
set drivers {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin slew]} continue
  # Database names escape the brackets of bus bits
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  if {$iterm eq "NULL"} {
    utl::error FLW 720 "eco: no pin $pin in the database"
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} { dict set drivers [[$driver getInst] getName] $slew }
  }
}
puts "eco: [dict size $drivers] drivers of loads above [expr {$slew_limit * (1.0 - $slew_margin)}] ps"

# Swap each driver for its SLVT twin
set swapped 0
dict for {name slew} $drivers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![regsub {_(L|R)$} [$master getName] {_SL} twin_name]} {
    puts "eco: $name is [$master getName], already SLVT; left for a new buffer"
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    puts "eco: $name has no SLVT twin of its width"
    continue
  }
  $inst swapMaster $twin
  puts [format "eco: %s %s -> %s, load slew %.1f ps" $name [$master getName] $twin_name $slew]
  incr swapped
}

# Swap the cells of failing setup paths for SLVT
# Only threshold swaps, which keep every footprint and pin, so the routed
# wires stand. Routing can take a few ps off the slack of global route (tile
# run T24 read -6.0 ps here).
# repair_timing with only threshold swaps crashes here in the global
# router's callback (signal 11 in GlobalRouter::addDirtyNet), so the swaps
# are made directly, a round at a time, on the paths under 3 ps. Flip-flops
# and clock gates keep their cells, so the clock tree stays as built.
set_max_transition $slew_limit [current_design]
read_sdc $::env(TILE_SDC_FILE)
set setup_swaps 0
for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 3.0]
  if {[llength $paths] == 0} break
  set round_swaps 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[regexp {^(DFF|SDF|ICG)} [$master getName]]} continue
      if {![regsub {_(L|R)$} [$master getName] {_SL} twin_name]} continue
      set twin [[ord::get_db] findMaster $twin_name]
      if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
      $inst swapMaster $twin
      incr round_swaps
    }
  }
  puts [format "eco: setup round %d, %d paths under 3 ps, worst %.1f ps, %d cells swapped" $round \
    [llength $paths] [sta::worst_slack -max] $round_swaps]
  incr setup_swaps $round_swaps
  if {$round_swaps == 0} break
}
puts [format "eco: %d cells swapped for setup, worst slack %.1f ps" $setup_swaps [sta::worst_slack -max]]

# Check the result with the same extraction
puts "eco: $swapped drivers swapped"
report_worst_slack -max
report_worst_slack -min
unset_case_analysis [get_ports scan_en_in]
report_check_types -max_slew -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
