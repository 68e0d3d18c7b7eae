# Tile pins

# Inputs sit on the west edge and each output on the east edge at the height
# of its input, so that a tile placed MY in the south row meets its neighbours
# with straight wires. Heights are taken from the block's own track grids and
# supply straps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set south [$die yMin]
set height [expr {[$die dy] / double($dbu)}]
set pin_length 0.24

proc tracks {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  return [lsort -integer [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
}

proc output_of {input} {
  if {$input eq "scan_en_in"} { return scan_en_out }
  return [string map {chain_in_ chain_out_ ring_in_ ring_out_ scan_in scan_out} $input]
}

proc bus_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# Place an input on the west edge and its output on the east edge
proc place_pair {input layer y length} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  foreach name [list $input [output_of $input]] x [list [$die xMin] [$die xMax]] {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      utl::error FLW 9002 "pin $name not found"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -pin_size [list $length $width] -force_to_die_boundary
  }
}

# Find the M6 supply straps, with the wide-metal spacing and half a pin around them
set blocked {}
set keepout [expr {round((0.072 + 0.016) * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      lappend blocked [list [expr {[$wire yMin] - $keepout}] [expr {[$wire yMax] + $keepout}]]
    }
  }
}
proc is_blocked {y blocked} {
  foreach span $blocked {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { return 1 }
  }
  return 0
}

# Ring band: M6 along the north part, every second track between straps
set ring_inputs [concat ring_in_valid [bus_ports ring_in_tile*] [bus_ports ring_in_word*] [bus_ports ring_in_data*]]
set top_limit [expr {round(($height - 1.0) * $dbu) + $south}]
set last_y [expr {$top_limit + $dbu}]
set ring_pitch [expr {round(0.128 * $dbu)}]
set index 0
foreach y [lreverse [tracks M6 y]] {
  if {$index == [llength $ring_inputs]} break
  if {$y > $top_limit || [is_blocked $y $blocked] || $last_y - $y < $ring_pitch} continue
  place_pair [lindex $ring_inputs $index] M6 $y $pin_length
  set last_y $y
  incr index
}
if {$index < [llength $ring_inputs]} {
  utl::error FLW 9003 "ring band holds only $index of [llength $ring_inputs] pins"
}
puts "Pins: ring band from [expr {$last_y / double($dbu)}] um to the north edge"

# Chain: M4 tracks of index 0 mod 4 around the middle of the south part
set m4 [tracks M4 y]
set chain_inputs [bus_ports chain_in_*]
set centre [expr {round(0.38 * $height * $dbu) + $south}]
set first [expr {([lsearch -bisect -integer $m4 $centre] - 2 * [llength $chain_inputs]) / 4 * 4}]
foreach input $chain_inputs {
  place_pair $input M4 [lindex $m4 $first] $pin_length
  incr first 4
}

# Scan: one chain per eighth of the height, and the enable in the middle, on
# M4 tracks of index 2 mod 4
proc m4_track_near {m4 y} {
  set index [expr {[lsearch -bisect -integer $m4 $y] / 4 * 4 + 2}]
  return [lindex $m4 $index]
}
for {set chain 0} {$chain < 8} {incr chain} {
  set y [m4_track_near $m4 [expr {round(($chain + 0.5) * $height / 8 * $dbu) + $south}]]
  place_pair "scan_in\[$chain\]" M4 $y $pin_length
}
place_pair scan_en_in M4 [m4_track_near $m4 [expr {round($height / 2 * $dbu) + $south}]] $pin_length

# Clock: M5 in the middle of the south edge, which must be an M5 track so that
# the pin stays on the track grid when the tile is mirrored
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {[lsearch -exact -integer [tracks M5 x] $middle] < 0} {
  utl::error FLW 9004 "the middle of the tile, [expr {$middle / double($dbu)}] um, is not on an M5 track"
}
set m5_width [expr {[[$tech findLayer M5] getWidth] / double($dbu)}]
place_pin -pin_name clk -layer M5 -location [list [expr {$middle / double($dbu)}] [expr {$south / double($dbu)}]] \
  -pin_size [list $m5_width $pin_length] -force_to_die_boundary

# Tile number straps: M5 on the south edge, west of the clock
set step [expr {round(0.48 * $dbu)}]
foreach name [bus_ports tile_id*] index {0 1 2 3} {
  set x [expr {$middle - round(2.4 * $dbu) - $index * $step}]
  place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($dbu)}] [expr {$south / double($dbu)}]] \
    -pin_size [list $m5_width $pin_length] -force_to_die_boundary
}
