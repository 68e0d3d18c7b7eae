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
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)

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
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} continue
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

# Check the result with the same extraction
set_max_transition $slew_limit [current_design]
read_sdc $::env(TILE_SDC_FILE)
puts "eco: $swapped drivers swapped"
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
