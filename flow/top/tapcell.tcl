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

# Trim the rows under the keep-outs
# cut_rows cuts rows only at macros. Rows that ran on into the east margin and the north margin kept their
# end caps and taps inside the keep-outs, and detailed placement's check rejected them (DPL-0004).
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign [lmap value $keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
    set left {}
    foreach piece $pieces {
      lassign $piece a b
      if {$x1 <= $a || $x0 >= $b} {
        lappend left $piece
        continue
      }
      if {$x0 > $a} { lappend left [list $a $x0] }
      if {$x1 < $b} { lappend left [list $x1 $b] }
    }
    set pieces $left
  }
  if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$box xMin]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  incr trimmed
  set index 0
  foreach piece $pieces {
    lassign $piece a b
    set a [expr {$origin + int(ceil(($a - $origin) / double($site_width))) * $site_width}]
    set count [expr {($b - $a) / $site_width}]
    if {$count * $site_width < 10 * $dbu} continue
    odb::dbRow_create $block ${name}_$index $site $a [$box yMin] $orientation HORIZONTAL $count $site_width
    incr index
  }
}
puts "rows trimmed at the keep-outs: $trimmed"

# Leave the south margin and the centre channel open
# They hold the clock spines, yet they carry no keep-out. With soft keep-outs
# over them, global placement diverged in every run near an overflow of 0.1
# and fell back to an earlier iteration (0.15 to 0.22), also with the
# keep-outs starting one tile east of the region, where no cell went, and
# also without timing-driven placement. Without them it converged (0.099)
# and the top's logic reached at most 61 um east of the region.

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
