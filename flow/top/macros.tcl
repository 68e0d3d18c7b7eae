# Tile and SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the tiles and SRAMs
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sic_tile { lappend tiles $inst }
    fakeram_256x128 { lappend srams $inst }
  }
}
if {[llength $tiles] != 16 || [llength $srams] > 8} {
  utl::error FLW 701 "expected 16 sic_tile and 8 fakeram_256x128 instances, found [llength $tiles] and [llength $srams]"
}
if {[llength $srams] < 8} {
  utl::warn FLW 705 "the netlist has [llength $srams] of the 8 SRAMs; their places stay free"
}

# Order the tiles along the chain
# Tile 0 is the one whose chain input is driven by the top, and each next tile is the load of the last one's
# chain output, so the order follows the netlist rather than instance names.
proc chain_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 702 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}
set feeder {}
foreach tile $tiles {
  dict set feeder [[chain_net $tile chain_out_valid] getName] $tile
}
set first {}
foreach tile $tiles {
  if {![dict exists $feeder [[chain_net $tile chain_in_valid] getName]]} { lappend first $tile }
}
if {[llength $first] != 1} {
  utl::error FLW 703 "expected one tile fed by the top, found [llength $first]"
}
set chain [list [lindex $first 0]]
while {[llength $chain] < 16} {
  set net [chain_net [lindex $chain end] chain_out_valid]
  set next {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sic_tile" && [[$iterm getMTerm] getName] eq "chain_in_valid"} {
      set next $inst
    }
  }
  if {$next eq "" || $next in $chain} {
    utl::error FLW 704 "the chain breaks after [[lindex $chain end] getName]"
  }
  lappend chain $next
}

# Place the tiles
# Tiles 0 to 7 run east in the north row; tiles 8 to 15 come back west in the south row, mirrored, so tile 8
# sits under tile 7. place_macro moves each copy onto the pin tracks, which shifts the mirrored ones slightly.
set tile_x $::env(TOP_TILE_X)
set tile_pitch $::env(TOP_TILE_PITCH)
for {set index 0} {$index < 16} {incr index} {
  set tile [lindex $chain $index]
  if {$index < 8} {
    set column $index
    set y $::env(TOP_NORTH_ROW_Y)
    set orientation R0
  } else {
    set column [expr {15 - $index}]
    set y $::env(TOP_SOUTH_ROW_Y)
    set orientation MY
  }
  set x [expr {$tile_x + $column * $tile_pitch}]
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orientation
  puts "tile $index: [$tile getName] at ($x, $y) $orientation"
}

# Place the SRAMs
# Two rows of four in the top region. Each column pair stands back to back (R0 then MY), so every pin edge
# faces a logic strip: the west strip, the middle strip or the east strip beside tile 0 and tile 15. The
# three strips share the width left by the SRAMs and their halos equally.
# Each SRAM row is centred on a tile row. Word w goes to column w mod 4 of the north row for w < 4 and of
# the south row otherwise.
set named {}
foreach sram $srams { lappend named [list [$sram getName] $sram] }
set srams {}
foreach pair [lsort -dictionary -index 0 $named] { lappend srams [lindex $pair 1] }
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set tile_height [expr {[[[lindex $tiles 0] getMaster] getHeight] / double($dbu)}]
set inset [expr {($tile_height - $sram_height) / 2}]
set halo $::env(MACRO_ROWS_HALO_X)
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set free [expr {$::env(TOP_TILE_X) - $halo - $core_west - 4 * $sram_width - 4 * $halo}]
set strip [expr {floor($free / 3 / 0.054) * 0.054}]
set west_x [expr {$core_west + $strip + $halo}]
set middle_x [expr {$west_x + 2 * $sram_width + 2 * $halo + $strip}]
puts [format "logic strips of %.3f um between the SRAM columns" $strip]
set columns [list \
  [list $west_x R0] \
  [list [expr {$west_x + $sram_width}] MY] \
  [list $middle_x R0] \
  [list [expr {$middle_x + $sram_width}] MY]]
set rows [list [expr {$::env(TOP_NORTH_ROW_Y) + $inset}] [expr {$::env(TOP_SOUTH_ROW_Y) + $inset}]]
for {set word 0} {$word < [llength $srams]} {incr word} {
  set sram [lindex $srams $word]
  lassign [lindex $columns [expr {$word % 4}]] x orientation
  set y [lindex $rows [expr {$word / 4}]]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation
  puts "sram word $word: [$sram getName] at ($x, $y) $orientation"
}

# Keep the hops bare
# Every net from one tile to the next, the far-end turn included, runs flop to flop with no cell in the
# channel, so repair must not buffer it.
set hops 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]]} continue
  set bare 1
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ne "sic_tile"} {
      set bare 0
      break
    }
  }
  if {$bare} {
    $net setDoNotTouch 1
    incr hops
  }
}
puts "hops: $hops tile-to-tile nets kept free of buffers"
