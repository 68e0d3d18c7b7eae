# Layout shapes for a picture

# Writes one line per shape of the database in PICTURE_DB to PICTURE_SHAPES, in microns: the die, the
# placement blockages, each instance by kind, and the signal pins. layout_picture.py draws them.
set db [ord::get_db]
odb::read_db $db $::env(PICTURE_DB)
set block [[$db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_SHAPES) w]

proc box_line {kind box} {
  global dbu out
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Outline and keep-outs
box_line die [$block getDieArea]
foreach blockage [$block getBlockages] {
  box_line keepout [$blockage getBBox]
}

# Instances
# Standard cells are split into flops, clock gates and the rest, and tap cells are left out.
set counts {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "sic_tile"} {
    set kind tile
  } elseif {[string match fakeram* $name]} {
    set kind sram
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } else {
    set kind logic
  }
  box_line $kind [$inst getBBox]
  dict incr counts $kind
}

# Signal pins
# The supply pins are strips of the M9 mesh across the die and are left out.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    box_line pin [$pin getBBox]
  }
}
close $out
puts "layout shapes: $::env(PICTURE_DB) to $::env(PICTURE_SHAPES), $counts"
