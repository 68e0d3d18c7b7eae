# Flat timing of the array

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set tile_count 16
set insertion_limit_ps 595.0
set skew_limit_ps 100.0
set unannotated_limit 10
set failures {}
set dry_run 0
set dry_run_reasons {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FLAT error $reason"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

proc tile_name {index} {
  return "g_tile\[$index\].u_tile"
}

puts "FLAT session corner $corner mode $mode"

# Check the inputs
set libraries $::env(FLAT_LIBERTY)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spefs $::env(FLAT_TILE_SPEF)
set sdc $::env(FLAT_SDC)
if {[llength $libraries] < 2} {
  fail "no Liberty of the $corner corner given"
}
foreach file [list {*}$libraries $top_netlist $tile_netlist $sdc] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  puts "FLAT FAIL [join $failures {; }]"
  exit 1
}

# Read the corner's Liberty
# The SRAM has a typical view only, which is read at every corner. The platform's views come first, so
# that reports are in ps.
foreach library $libraries {
  read_liberty $library
}

# Link both levels
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes sic_top} message]} {
  puts "FLAT FAIL link: $message"
  exit 1
}
puts "FLAT input top_netlist $top_netlist"
puts "FLAT input tile_netlist $tile_netlist"
for {set index 0} {$index < $tile_count} {incr index} {
  set instance [get_cells -quiet [string map {[ \\[ ] \\]} [tile_name $index]]]
  if {![llength $instance] || [get_property $instance ref_name] ne "sic_tile"} {
    fail "no tile instance [tile_name $index]"
  }
}

# Read the parasitics
# One SPEF file serves all tiles, or one file is given for each tile in index order. A level given no
# SPEF at all keeps ideal wires, and the session is then a dry run, which can't pass.
if {$top_spef eq ""} {
  set dry_run 1
  puts "FLAT dry_run top has no parasitics, its wires are ideal"
  lappend dry_run_reasons "dry run, top without parasitics"
} elseif {[catch {read_spef $top_spef} message]} {
  fail "top SPEF $top_spef not read: $message"
} else {
  puts "FLAT input top_spef $top_spef"
}
if {![llength $tile_spefs]} {
  set dry_run 1
  puts "FLAT dry_run tiles have no parasitics, their wires are ideal"
  lappend dry_run_reasons "dry run, tiles without parasitics"
} else {
  if {[llength $tile_spefs] == 1} {
    set tile_spefs [lrepeat $tile_count [lindex $tile_spefs 0]]
  }
  if {[llength $tile_spefs] != $tile_count} {
    fail "[llength $tile_spefs] tile SPEF files given for $tile_count tiles"
  }
  for {set index 0} {$index < [llength $tile_spefs] && $index < $tile_count} {incr index} {
    set spef [lindex $tile_spefs $index]
    if {[catch {read_spef -path [tile_name $index] $spef} message]} {
      fail "SPEF of [tile_name $index] not read: $message"
    } else {
      puts "FLAT input tile_spef [tile_name $index] $spef"
    }
  }
}

# Count unannotated drivers
# A dry run prints the count, which then includes every net of the level without parasitics.
set annotation [capture report_parasitic_annotation]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "parasitic annotation report not parsed"
} else {
  puts "FLAT parasitics unannotated_drivers $unannotated partially_unannotated_drivers $partial\
    limit $unannotated_limit"
  if {!$dry_run && $unannotated + $partial > $unannotated_limit} {
    fail "[expr {$unannotated + $partial}] drivers without full parasitics"
  }
}

# Stop on a broken input
if {[llength $failures]} {
  puts "FLAT FAIL [join $failures {; }]"
  exit 1
}

# Apply the mode's constraints
set ::clock_tree_built 1
read_sdc $sdc
puts "FLAT input sdc $sdc"
set_propagated_clock [all_clocks]

# Apply sign-off's derates
# The specification's 5% on cells and nets of data and clock paths, and 10% on the SRAM, whose only view
# is typical.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
puts "FLAT derate early 0.95 late 1.05 sram early 0.90 late 1.10"

# Sort registers by partition
set top_registers {}
set srams {}
for {set index 0} {$index < $tile_count} {incr index} {
  set tile_registers($index) {}
}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[regexp {^g_tile\[(\d+)\]\.u_tile/} $name -> index]} {
    lappend tile_registers($index) $register
  } elseif {[get_property $register ref_name] eq "fakeram_256x128"} {
    lappend srams $register
    lappend top_registers $register
  } else {
    lappend top_registers $register
  }
}
puts "FLAT registers top [llength $top_registers] srams [llength $srams]\
  tile [llength $tile_registers(0)] each, [llength [all_registers -cells]] in all"
if {[llength $srams] != 8} {
  fail "[llength $srams] SRAMs found, 8 expected"
}
for {set index 0} {$index < $tile_count} {incr index} {
  if {![llength $tile_registers($index)]} {
    fail "no registers in [tile_name $index]"
  }
}

# Clock arrival at a register's clock pin
# Returns the clock and the arrival of its active edge after the clock's own edge, on the early (min) or
# late (max) side, or nothing for an unclocked pin.
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  if {$active eq ""} {
    return {}
  }
  set found {}
  set paths [$vertex path_iterator $active $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {![llength $found] || ($side eq "max" ? $time > [lindex $found 1] : $time < [lindex $found 1])} {
      set found [list $clock $time]
    }
  }
  $paths finish
  return $found
}

# Hop reports
set analyses [dict get {slow {setup max hold min} fast {hold min}} $corner]
set report_file $::env(FLAT_REPORTS)/paths_${corner}_$mode.rpt
file delete $report_file
sta::set_report_path_format full_clock_expanded

# Find the worst constrained path between two register sets
# Returns its figures as a dictionary, or nothing. They are read at once, because the next search frees
# the path ends of this one.
proc worst_path {delay from to through} {
  set options [list -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $through]} {
    lappend options -through $through
  }
  set worst ""
  foreach path_end [find_timing_paths {*}$options] {
    if {![$path_end is_unconstrained] && ($worst eq "" || [$path_end slack] < [$worst slack])} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return {}
  }

  # Find the launch register's clock pin, which comes right before the data path's first pin
  set path [$worst path]
  set pins [$path pins]
  set first [lsearch -exact $pins [[$path start_path] pin]]
  set launch [lindex $pins [expr {$first + 1}]]
  set figures [dict create slack [$worst slack] launch [get_full_name $launch] \
    launch_arrival [lindex [clock_arrival $launch $delay] 1] capture_arrival [$worst target_clk_delay] \
    capture [get_full_name [$worst pin]]]
  dict set figures report [capture {sta::report_path_end $worst}]
  return $figures
}

# Print one result line and keep the full path
proc report_path {kind name analysis figures} {
  if {![dict size $figures]} {
    fail "no $analysis path for $kind $name"
    return
  }
  set slack [ps [dict get $figures slack]]
  puts "FLAT $kind $name $analysis slack_ps $slack launch_arrival_ps [ps [dict get $figures launch_arrival]]\
    capture_arrival_ps [ps [dict get $figures capture_arrival]]\
    from [dict get $figures launch] to [dict get $figures capture]"
  if {$slack < 0} {
    fail "$kind $name $analysis slack $slack ps"
  }
  set channel [open $::report_file a]
  puts $channel "== $kind $name $analysis"
  puts $channel [dict get $figures report]
  close $channel
}

proc report_hop {name from to {through {}}} {
  foreach {analysis delay} $::analyses {
    report_path hop $name $analysis [worst_path $delay $from $to $through]
  }
}

# Top into tile 0, by input group
set first [string map {[ \\[ ] \\]} [tile_name 0]]
foreach group {chain ring} {
  report_hop top->tile0.$group $top_registers $tile_registers(0) [get_pins $first/${group}_in_*]
}

# Along the rows and across the far-end turn
for {set index 0} {$index < $tile_count - 1} {incr index} {
  set next [expr {$index + 1}]
  report_hop tile$index->tile$next $tile_registers($index) $tile_registers($next)
}

# Tile 15 back into the top
set last [expr {$tile_count - 1}]
report_hop tile$last->top $tile_registers($last) $top_registers

# Scan enable from its pin
# In shift mode scan_en is data from its pin through the tiles' feedthroughs to every SE pin and clock
# gate. The settle time is the path's delay from the pin, without the tester's input delay.
if {$mode eq "shift"} {
  set scan_enable [get_ports scan_en]
  set scan_enable_vertex [lindex [[sta::find_pin scan_en] vertices] 0]
  foreach {analysis delay} $analyses {
    set worst ""
    foreach path_end [find_timing_paths -from $scan_enable -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      if {![$path_end is_unconstrained] && ($worst eq "" || [$path_end slack] < [$worst slack])} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      fail "no $analysis path from scan_en"
      continue
    }
    set start [sta::vertex_worst_arrival_path $scan_enable_vertex $delay]
    set settle [expr {[$worst data_arrival_time] - [$start arrival]}]
    set slack [ps [$worst slack]]
    puts "FLAT scan_en $analysis slack_ps $slack settle_ps [ps $settle] to [get_full_name [$worst pin]]"
    if {$slack < 0} {
      fail "scan_en $analysis slack $slack ps"
    }
    set channel [open $::report_file a]
    puts $channel "== scan_en $analysis"
    puts $channel [capture {sta::report_path_end $worst}]
    close $channel
  }
}

# Paths between the two clocks
# Their slack at each corner bounds the offset between the clk and axil_clk pins that the macro
# tolerates, which the integration notes give.
foreach {from to} {clk axil_clk axil_clk clk} {
  foreach {analysis delay} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1] {
      if {![$path_end is_unconstrained] && ($worst eq "" || [$path_end slack] < [$worst slack])} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      fail "no $analysis path from $from to $to"
      continue
    }
    set slack [ps [$worst slack]]
    puts "FLAT crossing $from->$to $analysis slack_ps $slack to [get_full_name [$worst pin]]"
    if {$slack < 0} {
      fail "crossing $from->$to $analysis slack $slack ps"
    }
  }
}

# Worst inside the top and inside any tile
foreach {analysis delay} $analyses {
  report_path inside top $analysis [worst_path $delay $top_registers $top_registers {}]
  set worst {}
  for {set index 0} {$index < $tile_count} {incr index} {
    set figures [worst_path $delay $tile_registers($index) $tile_registers($index) {}]
    if {![dict size $figures]} {
      fail "no $analysis path inside [tile_name $index]"
    } elseif {![dict size $worst] || [dict get $figures slack] < [dict get $worst slack]} {
      set worst $figures
    }
  }
  report_path inside tiles $analysis $worst
}

# Collect the late clock arrival of every register
# Returns a list of {clock seconds pin name} sorted by arrival; SRAM clock pins go to the list named by
# srams_name, and pins without a clock are counted.
proc register_arrivals {srams_name} {
  upvar 1 $srams_name sram_arrivals
  set flops {}
  set sram_arrivals {}
  set unclocked 0

  # Bring every late arrival up to date, since the searches before may have left some out
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set arrival [clock_arrival $pin max]
    if {![llength $arrival]} {
      incr unclocked
      if {$unclocked <= 5} {
        puts "FLAT unclocked_register $name"
      }
      continue
    }
    if {[get_property [$pin instance] ref_name] eq "fakeram_256x128"} {
      lappend sram_arrivals [list {*}$arrival $name]
    } else {
      lappend flops [list {*}$arrival $name]
    }
  }
  if {$unclocked} {
    fail "$unclocked registers without a clock arrival"
  }
  return [lsort -real -index 1 $flops]
}

# Insertion at this corner with the late derate
# The limit binds at SS, on the flip-flops and the SRAM clock pins alike.
set flops [register_arrivals sram_arrivals]
if {![llength $flops]} {
  fail "no register clock arrivals"
} else {
  set latest [lindex $flops end]
  set insertion [ps [lindex $latest 1]]
  puts "FLAT insertion derated $corner latest_ps $insertion limit_ps $insertion_limit_ps\
    clock [lindex $latest 0] register [lindex $latest 2]"
  foreach entry [lrange [lreverse $flops] 0 4] {
    puts "FLAT insertion_worst clock [lindex $entry 0] arrival_ps [ps [lindex $entry 1]] register [lindex $entry 2]"
  }
  foreach entry $sram_arrivals {
    set arrival [ps [lindex $entry 1]]
    puts "FLAT insertion_sram clock [lindex $entry 0] arrival_ps $arrival pin [lindex $entry 2]"
    if {$corner eq "slow" && $arrival > $insertion_limit_ps} {
      fail "insertion $arrival ps at [lindex $entry 2] over $insertion_limit_ps ps"
    }
  }
  if {$corner eq "slow" && $insertion > $insertion_limit_ps} {
    fail "insertion $insertion ps over $insertion_limit_ps ps"
  }
}

# Skew at this corner without derate
# The limit binds the main clock, whose registers fill the array. The register clock reaches only the
# top's register block, so its spread is printed without a limit.
unset_timing_derate
puts "FLAT derate none"
set flops [register_arrivals sram_arrivals]
foreach clock {clk axil_clk} {
  set arrivals [lsearch -all -inline -index 0 $flops $clock]
  if {![llength $arrivals]} {
    fail "no registers on $clock"
    continue
  }
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set skew [ps [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
  set limit [expr {$clock eq "clk" ? $skew_limit_ps : "none"}]
  puts "FLAT skew $clock $corner spread_ps $skew limit_ps $limit registers [llength $arrivals]\
    earliest_ps [ps [lindex $earliest 1]] latest_ps [ps [lindex $latest 1]]"
  foreach entry [lrange $arrivals 0 2] {
    puts "FLAT skew_earliest clock $clock arrival_ps [ps [lindex $entry 1]] register [lindex $entry 2]"
  }
  foreach entry [lrange [lreverse $arrivals] 0 2] {
    puts "FLAT skew_latest clock $clock arrival_ps [ps [lindex $entry 1]] register [lindex $entry 2]"
  }
  if {$clock eq "clk" && $skew > $skew_limit_ps} {
    fail "$clock skew $skew ps over $skew_limit_ps ps"
  }
}
foreach entry $sram_arrivals {
  puts "FLAT skew_sram clock [lindex $entry 0] arrival_ps [ps [lindex $entry 1]] pin [lindex $entry 2]"
}

# Verdict
lappend failures {*}$dry_run_reasons
if {[llength $failures]} {
  puts "FLAT FAIL [join $failures {; }]"
  exit 1
}
puts "FLAT PASS"
