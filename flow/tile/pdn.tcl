# Tile power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the M5 strap pairs symmetric about the middle of the tile, so that the
# clock pin in the middle of the south edge has a free track above it in both
# orientations.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_pitch 5.4
set m5_width 0.12
set m5_spacing 0.072
set m5_first [expr {$middle + $strap_pitch / 2 - $m5_width - $m5_spacing / 2}]
set m5_offset [expr {fmod($m5_first - $core_left, $strap_pitch)}]

# Rails, straps and pins
# The M6 straps reach both edges and are the tile's supply pins, so that the
# top joins them with the tile placed N or MY.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513 -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
