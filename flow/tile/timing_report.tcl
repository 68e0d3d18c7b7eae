# Tile timing at placement

# Setup at the slow corner with the functional constraints, placement
# parasitics and ideal clocks, then the failing endpoints grouped by the
# register bus they end on and the bus they start from.
source $::env(TILE_VARS)
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TILE_DB)
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary
puts "== summary"
foreach corner $::env(CORNERS) {
  puts [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
}
foreach corner $::env(CORNERS) {
  puts [format "%-6s hold  WNS %8.1f ps (ideal clocks, before hold repair)" $corner [sta::worst_slack -min -corner $corner]]
}
report_design_area

# Register bus of a pin: the instance name without bit index and flop suffix
proc bus_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} { return "port [regsub {\[\d+\]$} $name {}]" }
  set inst [get_full_name [get_cells -of_objects $pin]]
  regsub {\$.*$} $inst {} inst
  regsub -all {\\?\[\d+\\?\]} $inst {[*]} inst
  return $inst
}

# Failing endpoints by bus
puts "\n== failing setup endpoints by start and end bus (slow corner)"
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set key "[bus_of [get_property $path_end startpoint]] -> [bus_of [get_property $path_end endpoint]]"
  set slack [get_property $path_end slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 0.0]
  }
  lassign [dict get $groups $key] worst count total
  dict set groups $key [list [expr {min($worst, $slack)}] [incr count] [expr {$total + $slack}]]
}
set rows {}
dict for {key value} $groups { lappend rows [list $key {*}$value] }
puts [format "%9s %7s %10s  %s" worst_ps paths tns_ps "start -> end"]
foreach row [lrange [lsort -real -index 1 $rows] 0 29] {
  lassign $row key worst count total
  puts [format "%9.1f %7d %10.1f  %s" $worst $count $total $key]
}
puts "[dict size $groups] groups"

# Worst path in full
puts "\n== worst setup path (slow corner)"
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
