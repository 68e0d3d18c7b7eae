# Rows, keep-outs and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Find the tile columns
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sic_tile"} { lappend tiles [$inst getBBox] }
}
set core [$block getCoreArea]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set tile_west 1e9
set tile_east 0
set tile_north 0
foreach box $tiles {
  set tile_west [expr {min($tile_west, [$box xMin] / double($dbu))}]
  set tile_east [expr {max($tile_east, [$box xMax] / double($dbu))}]
  set tile_north [expr {max($tile_north, [$box yMax] / double($dbu))}]
}

# Block the channels between tiles in each row
# Hops cross these channels flop to flop with no cell in them, and their rows would be too short for taps.
set keepouts {}
foreach left $tiles {
  set nearest {}
  foreach right $tiles {
    if {[$right yMin] != [$left yMin] || [$right xMin] <= [$left xMax]} continue
    if {$nearest eq "" || [$right xMin] < [$nearest xMin]} { set nearest $right }
  }
  if {$nearest ne ""} {
    lappend keepouts [list [expr {[$left xMax] / double($dbu)}] [expr {[$left yMin] / double($dbu)}] \
      [expr {[$nearest xMin] / double($dbu)}] [expr {[$left yMax] / double($dbu)}]]
  }
}

# Block the east margin, which holds the far-end turn, and the north margin over the tiles
lappend keepouts [list $tile_east [expr {[$core yMin] / double($dbu)}] $core_east $core_north]
lappend keepouts [list [expr {$tile_west - $halo_x}] $tile_north $tile_east $core_north]

foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  puts "keep-out ($x0, $y0) ($x1, $y1)"
}

# Cut rows at the macro halos
# Row pieces left in the channels between tiles are removed rather than left as slivers. The logic strips
# between SRAM columns keep their rows, and the end caps (tap cells on this platform) tap both ends.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10

# Insert taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
