# Clock tree plan

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/top_clock_plan.txt w]

proc record {line} {
  global report
  puts $line
  puts $report $line
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Binary tree over a row of taps
# Returns the branch points of each level, from the root down to the pairs, as x positions; a spine of eight
# taps has one root, two halves and four pairs.
proc branch_points {taps} {
  set levels {}
  set groups [list [lsort -real $taps]]
  while {[llength [lindex $groups 0]] > 1} {
    set points {}
    set next {}
    foreach group $groups {
      lappend points [expr {([lindex $group 0] + [lindex $group end]) / 2.0}]
      set half [expr {[llength $group] / 2}]
      lappend next [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
    }
    lappend levels $points
    set groups $next
  }
  return $levels
}

# Find the clock root and the tile clock pins
# Tiles in R0 form the north row and mirrored ones the south row; each clock pin sits at its tile's south
# edge, facing the centre channel (north row) or the south margin (south row).
set clock_port [$block findBTerm clk]
set box [$clock_port getBBox]
set root_x [microns [$box xMin]]
set root_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sic_tile"} continue
  set pin [[$inst findITerm clk] getBBox]
  set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  if {[$inst getOrient] eq "R0"} {
    lappend north $x
    set north_y [microns [$pin yMin]]
  } else {
    lappend south $x
    set south_y [microns [$pin yMin]]
  }
}
if {[llength $north] != 8 || [llength $south] != 8} {
  utl::error FLW 750 "expected eight tiles in each row, found [llength $north] and [llength $south]"
}

# Find the top's own sinks
# Every clock pin that the clock port reaches without passing a tile: registers, clock gates, SRAMs.
set own {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] getName] eq "sic_tile"} continue
  lappend own $inst
}
set xs {}
set ys {}
foreach inst $own {
  lassign [$inst getLocation] x y
  lappend xs [microns $x]
  lappend ys [microns $y]
}

# Trunk, riser and spines
# The trunk runs east along the south margin to the array's centre column, where the south spine branches
# and a riser climbs the middle channel to the north spine in the centre channel.
set trunk_y $root_y
set centre [expr {([tcl::mathfunc::min {*}$south] + [tcl::mathfunc::max {*}$south]) / 2.0}]
set tile_height [microns [[[ord::get_db] findMaster sic_tile] getHeight]]
set channel_y [expr {($south_y + $tile_height + $north_y) / 2.0}]
record [format "root: clk at (%.1f, %.1f)" $root_x $root_y]
record [format "trunk: east along y = %.1f to x = %.1f, %.0f um" $trunk_y $centre [expr {$centre - $root_x}]]
record [format "riser: x = %.1f from y = %.1f to y = %.1f" $centre $trunk_y $channel_y]
foreach {name taps pin_y spine_y} [list south $south $south_y $trunk_y north $north $north_y $channel_y] {
  set level 0
  foreach points [branch_points $taps] {
    record [format "%s spine level %d: buffers at y = %.1f, x = %s" $name $level $spine_y \
      [join [lmap x $points { format %.1f $x }] ", "]]
    incr level
  }
  record [format "%s spine taps: tile clock pins at y = %.1f, x = %s" $name $pin_y \
    [join [lmap x [lsort -real $taps] { format %.1f $x }] ", "]]
}

# Wire from the root to each row's farthest tap, which the other branches are balanced to
set spread [expr {([tcl::mathfunc::max {*}$south] - [tcl::mathfunc::min {*}$south]) / 2.0}]
set south_wire [expr {$centre - $root_x + $spread + abs($trunk_y - $south_y)}]
set north_wire [expr {$centre - $root_x + abs($channel_y - $trunk_y) + $spread + abs($north_y - $channel_y)}]
record [format "wire to the farthest tap: south %.0f um, north %.0f um" $south_wire $north_wire]
if {[llength $own]} {
  record [format "top branch: %d sinks in (%.1f, %.1f) to (%.1f, %.1f), balanced to the tile flops' arrival" \
    [llength $own] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
close $report
