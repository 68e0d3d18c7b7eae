# Hold buffers of the tile by the endpoint they protect

set project [file dirname [file dirname [file normalize [info script]]]]
set results $project/build/flow/sic_tile/results/asap7/sic_tile/base
set db_file [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$results/6_final.odb"}]
set spef_file [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$results/6_final.spef"}]
set out_dir [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "$project/build/tilehold"}]
file mkdir $out_dir
set margins {0 5 10 15}
set modes {func shift}

# Read the routed tile in both corners
define_corners slow fast
foreach lib $::env(HOLD_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(HOLD_FAST_LIBS) { read_liberty -corner fast $lib }
puts "hold: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the hold buffers
# Timing repair names each buffer that it adds for hold holdN.
set holds [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} { dict set holds [$inst getName] $inst }
}
if {[dict size $holds] == 0} {
  puts "HOLD FAIL: no hold buffers in $db_file"
  exit 1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

# Group the buffers into chains
# A chain starts at a hold buffer that no other hold buffer drives and
# holds every hold buffer behind it.
set roots {}
dict for {name inst} $holds {
  if {![dict exists $holds [net_driver [[$inst findITerm A] getNet]]]} { lappend roots $name }
}
foreach root $roots {
  set waiting [list $root]
  while {[llength $waiting]} {
    set waiting [lassign $waiting name]
    dict set chain_of $name $root
    dict lappend members $root $name
    foreach iterm [[[[dict get $holds $name] findITerm Y] getNet] getITerms] {
      set load [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $holds $load]} { lappend waiting $load }
    }
  }
}
puts "hold: [dict size $holds] hold buffers in [llength $roots] chains"

# Hold delay on a path
# Returns the arrival difference across each run of hold buffers, keyed by
# the run's chain, and the delay of each buffer on the path. A path's slack
# less these differences is its slack without buffers. That is an estimate,
# since the wire and the driver's load would change too.
proc path_holds {points} {
  set runs [dict create]
  set cells {}
  set run_root ""
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold\d+)/(A|Y)$} $name -> inst port]} {
      if {$port eq "Y"} {
        set run_out $arrival
        lappend cells [expr {$arrival - $cell_in}]
        continue
      }
      set cell_in $arrival
      if {$run_root eq ""} {
        set run_root [dict get $::chain_of $inst]
        set run_in $arrival
      }
    } elseif {$run_root ne ""} {
      dict set runs $run_root [expr {$run_out - $run_in}]
      set run_root ""
    }
  }
  return [list $runs $cells]
}

# Class of a path
proc path_class {path_end points} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_property $path_end endpoint]
  set end_name [get_full_name $end]
  set from_port [expr {[string first / $start] < 0}]
  if {[$end is_top_level_port]} { return "output port" }
  switch -- [lindex [split $end_name /] end] {
    SI { return [expr {$from_port ? "scan_in port" : "scan hop"}] }
    SE { return "scan_en_in port" }
    ENA { return "clock gate enable" }
  }
  if {$from_port} {
    regexp {^(chain_in|ring_in|tile_id)} $start -> start
    return "$start port"
  }
  if {[string match u_state.g_slot* $start]} { return "state read" }
  set ends [list [lindex [split $start /] 0] [lindex [split $end_name /] 0]]
  foreach point $points {
    set inst [lindex [split [get_full_name [get_property $point pin]] /] 0]
    if {$inst in $ends} continue
    if {![regexp {^(BUF|INV|HB)} [[[$::block findInst $inst] getMaster] getName]]} { return "logic" }
  }
  return "delay line"
}

proc lower {name value} {
  upvar $name variable
  if {![info exists variable] || $value < $variable} { set variable $value }
}

set log [open $out_dir/hold_paths.tsv w]
puts $log [join {mode chain endpoint startpoint class slack_ps hold_delay_ps chain_delay_ps unbuffered_ps} \t]
set buffer_delays {}

foreach mode $modes {
  # Read the mode's constraints, then the parasitics into each corner
  if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en_in] }
  set ::clock_tree_built 1
  puts "hold: $mode mode"
  read_sdc $project/constraints/sic_tile/$mode.sdc
  foreach corner {slow fast} { read_spef -corner $corner $spef_file }

  # Follow each chain to its endpoints
  set timed 0
  foreach root $roots {
    set ends [find_timing_paths -path_delay min -corner fast -through [get_pins $root/A] \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends]} { incr timed }
    foreach path_end $ends {
      set points [get_property $path_end points]
      lassign [path_holds $points] runs cells
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      set unbuffered [expr {$slack - [tcl::mathop::+ 0.0 {*}[dict values $runs]]}]
      set record [list $mode $root $endpoint [get_full_name [get_property $path_end startpoint]] \
        [path_class $path_end $points] $slack [expr {$slack - $unbuffered}] [dict get $runs $root] $unbuffered]
      puts $log [join $record \t]
      lappend buffer_delays {*}$cells
      set end_pins($endpoint) [get_property $path_end endpoint]
      set reached($mode,$endpoint) 1
      if {![info exists critical($root)] || $unbuffered < [lindex $critical($root) 8]} { set critical($root) $record }
      if {![info exists bare($endpoint)] || $unbuffered < $bare($endpoint)} { set end_class($endpoint) [lindex $record 4] }
      lower bare($endpoint) $unbuffered
      dict set root_classes $root [lindex $record 4] 1
    }
  }
  puts "hold: $mode, $timed of [llength $roots] chains timed, [llength [array names reached $mode,*]] endpoints reached"

  # Worst path into each endpoint, through hold buffers or not
  foreach key [array names reached $mode,*] {
    set endpoint [string range $key [string length $mode,] end]
    set path_end [lindex [find_timing_paths -path_delay min -corner fast -to $end_pins($endpoint)] 0]
    lassign [path_holds [get_property $path_end points]] runs
    set slack [get_property $path_end slack]
    set worst($mode,$endpoint) $slack
    lower bare($endpoint) [expr {$slack - [tcl::mathop::+ 0.0 {*}[dict values $runs]]}]
  }

  # Count every endpoint below the margin
  set counts [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 15 \
    -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set behind [info exists reached($mode,[get_full_name [get_property $path_end endpoint]])]
    foreach limit {0 5 10 15} {
      if {$slack < $limit} { dict incr counts $behind,$limit }
    }
    lower mode_worst($mode) $slack
  }
  foreach behind {1 0} label {"behind hold buffers" "without hold buffers"} {
    puts [format "hold: %s FF, endpoints %s below 0, 5, 10, 15 ps: %s" $mode $label \
      [join [lmap limit {0 5 10 15} { expr {[dict exists $counts $behind,$limit] ? [dict get $counts $behind,$limit] : 0} }] {, }]]
  }
  puts [format "hold: %s FF, worst endpoint %.1f ps" $mode $mode_worst($mode)]
}
close $log

foreach root $roots {
  if {![info exists critical($root)]} {
    puts "HOLD FAIL: chain $root reaches no timed endpoint in either mode"
    exit 1
  }
}

# Delay of one hold buffer
set buffer_delays [lsort -real $buffer_delays]
set buffer_delay [lindex $buffer_delays [expr {[llength $buffer_delays] / 2}]]
puts [format "hold: one hold buffer at FF, median %.1f ps over %d passes" $buffer_delay [llength $buffer_delays]]

# Buffers and area by the class of each chain's critical endpoint
set classes {}
set mixed 0
foreach root $roots {
  set class [lindex $critical($root) 4]
  if {$class ni $classes} { lappend classes $class }
  if {[dict size [dict get $root_classes $root]] > 1} { incr mixed }
  incr chains($class)
  foreach name [dict get $members $root] {
    set master [[dict get $holds $name] getMaster]
    incr buffers($class)
    if {![info exists area($class)]} { set area($class) 0.0 }
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts "hold: $mixed chains reach endpoints of more than one class, counted under their critical one"

# Buffers for each margin
# Chains on one critical path are repaired together. The path needs the
# margin less its slack without buffers, in whole buffers of median delay.
set repairs [dict create]
set estimate [dict create]
foreach root $roots {
  lassign $critical($root) mode chain endpoint startpoint class
  dict set repairs [list $endpoint $startpoint] [list $class [lindex $critical($root) 8]]
}
dict for {key repair} $repairs {
  lassign $repair class unbuffered
  foreach margin $margins {
    dict incr estimate $class,$margin [expr {max(0, int(ceil(($margin - $unbuffered) / $buffer_delay)))}]
  }
}

# Endpoints by the class of their own worst path without buffers
foreach endpoint [array names bare] {
  set class $end_class($endpoint)
  if {$class ni $classes} { lappend classes $class }
  incr class_ends($class)
  foreach mode $modes {
    if {[info exists worst($mode,$endpoint)]} { lower class_worst($class,$mode) $worst($mode,$endpoint) }
  }
  lower class_bare($class) $bare($endpoint)
  incr fail_8($class) 0
  incr fail_0($class) 0
  if {$bare($endpoint) < 0} { incr fail_8($class) }
  if {$bare($endpoint) + 8 < 0} { incr fail_0($class) }
}

# Report
proc count {values key} { expr {[dict exists $values $key] ? [dict get $values $key] : 0} }
proc element {name key} {
  upvar $name values
  expr {[info exists values($key)] ? $values($key) : 0}
}
set summary [open $out_dir/hold_classes.txt w]
set header [format "%-18s %6s %7s %8s %9s %8s %8s %8s %8s %8s   %s" class chains buffers "area um2" endpoints \
  "func ps" "shift ps" "bare ps" "fail 8" "fail 0" "estimate at margin [join $margins {, }] ps"]
puts $header
puts $summary $header
foreach class $classes {
  set figures {}
  foreach mode $modes {
    lappend figures [expr {[info exists class_worst($class,$mode)] ? [format %.1f $class_worst($class,$mode)] : "untimed"}]
  }
  set line [format "%-18s %6d %7d %8.2f %9d %8s %8s %8.1f %8d %8d   %s" $class [element chains $class] \
    [element buffers $class] [element area $class] $class_ends($class) \
    {*}$figures $class_bare($class) $fail_8($class) $fail_0($class) \
    [join [lmap margin $margins { count $estimate $class,$margin }] {, }]]
  puts $line
  puts $summary $line
}
set total [join [lmap margin $margins { tcl::mathop::+ {*}[lmap class $classes { count $estimate $class,$margin }] }] {, }]
puts "hold: estimate over all classes at margin [join $margins {, }] ps: $total, against [dict size $holds] placed"
puts $summary "estimate over all classes at margin [join $margins {, }] ps: $total, against [dict size $holds] placed"
close $summary
puts "hold: report $out_dir/hold_classes.txt, paths $out_dir/hold_paths.tsv"
