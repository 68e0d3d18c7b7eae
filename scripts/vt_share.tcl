# SLVT share of a level

# Counts the standard cells of the database in VT_DB by threshold flavour,
# leaving out taps, fill and macros, and fails when the SLVT share exceeds
# VT_LIMIT_PCT.
read_db $::env(VT_DB)
set limit $::env(VT_LIMIT_PCT)
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    puts "VT FAIL: [$inst getName] is [$master getName], of no known flavour"
    exit 1
  }
  dict incr counts $flavour
  incr cells
}
if {$cells == 0} {
  puts "VT FAIL: no standard cells in $::env(VT_DB)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "vt: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %s%%), from %s" $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit $::env(VT_DB)]
if {$share > $limit} {
  puts "VT FAIL: SLVT share above the limit"
  exit 1
}
puts "VT PASS"
