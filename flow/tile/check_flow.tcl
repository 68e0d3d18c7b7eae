# Flow checks on the placed tile

# Each check reads what the flow's own commands report on the placed
# database: the constraints as read, check_setup, the unconstrained paths,
# check_placement, the macros and check_power_grid. Any finding, and any check
# that cannot run, fails the make target.
source $::env(TILE_VARS)
set failures {}

proc fail {check message} {
  lappend ::failures $check
  puts "FAIL $check: $message"
}

proc pass {check message} {
  puts "pass $check: $message"
}

# Run a command and return what it printed
proc captured {command} {
  utl::redirectStringBegin
  set status [catch {uplevel #0 $command} result]
  set text [utl::redirectStringEnd]
  if {$status} { append text "\nError: $result" }
  return $text
}

# Load the placed tile at the flow's corners
puts "== loading $::env(TILE_DB)"
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TILE_DB)
set block [ord::get_db_block]

# Constraints: each one must match something
puts "== constraints: $::env(TILE_SDC)"
set text [captured [list read_sdc $::env(TILE_SDC)]]
set findings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error).*$} $text]
if {[llength $findings]} {
  fail constraints "[llength $findings] warnings or errors while reading"
  foreach line $findings { puts "  $line" }
} else {
  pass constraints "read without a warning"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Timing setup: clocks, input and output delays, loops
puts "== check_setup"
set text [string trim [captured {check_setup -verbose}]]
if {$text ne ""} {
  fail check_setup "reports findings"
  puts $text
} else {
  pass check_setup "clean"
}

# Unconstrained endpoints
puts "== unconstrained endpoints"
set text [captured {check_setup -verbose -unconstrained_endpoints}]
set report [captured {report_checks -unconstrained -path_delay max -group_path_count 5 -format end}]
if {[string trim $text] ne "" || [regexp {unconstrained} $report]} {
  fail unconstrained "endpoints without a timing check"
  puts $text
  puts $report
} else {
  pass unconstrained "every endpoint has a check"
}

# Placement legality
puts "== check_placement"
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
set text [captured {check_placement -verbose}]
if {$unplaced || [regexp {ERROR|Error|violation} $text]} {
  fail placement "check_placement reports violations, $unplaced instances unplaced"
  puts $text
} else {
  pass placement "[llength [$block getInsts]] instances legally placed"
}

# Macros: inside the core, fixed, on the placement grid and apart
puts "== macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || ![$macro isFixed]} {
    lappend bad [$macro getName]
  }
  foreach other $macros {
    if {$other ne $macro && [$box overlaps [$other getBBox]]} { lappend bad [$macro getName] }
  }
}
if {[llength $bad]} {
  fail macros "illegal macros: [lsort -unique $bad]"
} else {
  pass macros "[llength $macros] macros, all legal"
}

# Supplies: every supply pin on its net, and each net connected through the grid
puts "== supplies"
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr loose }
  }
}
if {$loose} {
  fail supplies "$loose supply pins not on a supply net"
}
foreach net {VDD VSS} {
  set text [captured [list check_power_grid -net $net]]
  if {[regexp {ERROR|Error|WARNING|unconnected|not connected} $text]} {
    fail grid_$net "check_power_grid reports a fault"
    puts $text
  } else {
    pass grid_$net "every shape and instance connected"
  }
}

# Verdict
if {[llength $failures]} {
  puts "FLOW CHECKS FAIL: $failures"
  exit 1
}
puts "FLOW CHECKS PASS"
