# After global placement

# Stitch the top's scan flops behind tile 15
source $::env(TOP_FLOW)/scan_stitch.tcl

# Put each tile_id tie below the tile pin that it drives
# Each tie goes 3 um below its pin, clear of the tile's halo, and detailed placement legalizes it on the
# rows of the south margin or the centre channel there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} { lappend loads $load }
    }
  }
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne "sic_tile"} continue
  set pin [[lindex $loads 0] getBBox]
  set tile [[[lindex $loads 0] getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {[$tile yMin] - 3 * $dbu - [[$inst getMaster] getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ties
}
puts "tile_id ties: $ties placed below their tile pins"

# Hook the port buffers onto the supplies and check them
source $::env(TOP_FLOW)/supply_check.tcl
