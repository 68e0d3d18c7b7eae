# Cell counts after synthesis

read_db $::env(TILE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the scan twin of each plain flop
proc scan_master {name} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} { return "" }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

# Count cells by kind and threshold voltage
set counts [dict create cells 0 flops 0 clock_gates 0 ties 0 buffers 0]
set vts [dict create L 0 R 0 SL 0]
set area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts cells
  set area [expr {$area + $cell_area}]
  set twin [scan_master $name]
  if {$twin ne ""} {
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $cell_area}]
  }
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  if {[regexp {^ICG} $name]} { dict incr counts clock_gates }
  if {[regexp {^TIE} $name]} { dict incr counts ties }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[regexp {_ASAP7_75t_(\w+)$} $name -> vt]} { dict incr vts $vt }
}

# Report
puts "design [$block getName]"
dict for {kind count} $counts { puts [format "%-20s %8d" $kind $count] }
dict for {vt count} $vts {
  puts [format "%-20s %8d  %5.1f%%" "vt_$vt" $count [expr {100.0 * $count / max(1, [dict get $counts cells])}]]
}
puts [format "%-20s %10.1f um2" cell_area $area]
puts [format "%-20s %10.1f um2" scan_swap_area $scan_area]
puts [format "%-20s %10.1f um2" area_with_scan [expr {$area + $scan_area}]]

# Outline that gives 60% utilization at a width to height ratio of 2:3
# The width is a multiple of the site (0.054 um) whose half lies on an M5 track
# (0.012 + 0.048 k), the height whole rows (0.27 um), the core margin 0.54 um.
set needed [expr {$area + $scan_area}]
puts [format "%-20s %10.1f um2" core_at_60pct [expr {$needed / 0.60}]]
set best {}
for {set sites 4} {$sites < 4000} {incr sites 16} {
  set width [expr {0.054 * $sites}]
  set height [expr {0.27 * round(1.5 * $width / 0.27)}]
  set utilization [expr {100.0 * $needed / (($width - 1.08) * ($height - 1.08))}]
  if {abs($width / $height * 1.5 - 1) > 0.005} continue
  if {$best eq "" || abs($utilization - 60) < abs([lindex $best 2] - 60)} {
    set best [list $width $height $utilization]
  }
}
lassign $best width height utilization
puts [format "%-20s 0 0 %.3f %.2f (%.1f%%)" outline $width $height $utilization]
foreach {kind count} $counts { utl::metric_int "synth__cells__$kind" $count }
