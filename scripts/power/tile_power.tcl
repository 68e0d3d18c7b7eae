# Tile power from each tile's own activity

proc fail {message} {
  puts "TILE POWER FAIL $message"
  exit 1
}

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

proc cell_pin {instance name} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  fail "[plain_name $instance] has no pin $name"
}

# Check the inputs
foreach name {POWER_DB POWER_SPEF POWER_SAIF POWER_LIBS POWER_SCOPE POWER_TILE_COUNT POWER_SHARE_FLOOR
              POWER_SIGNOFF_TILE_MW POWER_SIGNOFF_GROUPS_MW POWER_SIGNOFF_TOP_MW POWER_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_SAIF) {*}$::env(POWER_LIBS)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# Read the tile
set start [clock seconds]
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance fF
puts "tile read after [expr {[clock seconds] - $start}] s"

# Drive and load the ports as the tile constraints do
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 44 [all_outputs]

# Read the tiles' activity
# Each bit of a tile scope is kept as its toggle count and its time at one. Every line of the file must
# be a scope, a net group, a closing bracket or a net with its six state figures.
set scope_pattern [format {^%s$} [string map {. { } [ \\[ ] \\] %d (\\d+)} $::env(POWER_SCOPE)]]
set scope_depth [llength [split $::env(POWER_SCOPE) .]]
set scope {}
set blocks {}
set tile {}
set duration 0
set line_number 0
set saif [open $::env(POWER_SAIF)]
while {[gets $saif line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$tile eq "" && [string match {(* (T0 *) (T1 *) (TZ *) (TX *) (TB *) (TC *))} $line]} {
    continue
  }
  if {[regexp {^\(([^ ()]+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$} \
         $line -> net t0 t1 tz tx tb tc]} {
    if {$tile ne ""} {
      set path [join [concat [lrange $scope $scope_depth end] [list [string map {\\ {}} $net]]] .]
      set toggles($tile,$path) $tc
      set high($tile,$path) $t1
      if {$tx + $tz > 0} {
        set unknown($tile) 1
      }
    }
  } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend scope $name
    lappend blocks instance
    if {[llength $scope] == $scope_depth} {
      regexp $scope_pattern [join $scope { }] -> tile
    }
  } elseif {$line eq "(NET"} {
    lappend blocks net
  } elseif {$line eq ")"} {
    if {[lindex $blocks end] eq "instance"} {
      set scope [lrange $scope 0 end-1]
      if {[llength $scope] < $scope_depth} {
        set tile {}
      }
    }
    set blocks [lrange $blocks 0 end-1]
  } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
  } elseif {[regexp {^\(TIMESCALE 1ps\)$|^\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER)\M|^//} $line]} {
  } else {
    fail "unparsed line $line_number of $::env(POWER_SAIF): $line"
  }
}
close $saif
if {$duration == 0} {
  fail "no duration in $::env(POWER_SAIF)"
}
set duration_ns [expr {$duration / 1000.0}]
puts "activity read after [expr {[clock seconds] - $start}] s, $duration_ns ns of the workload"

# Check that every tile was busy
set found [lsort -integer -unique [lmap name [array names toggles *,clk] {lindex [split $name ,] 0}]]
if {[llength $found] != $::env(POWER_TILE_COUNT)} {
  fail "[llength $found] tile scopes in $::env(POWER_SAIF), expected $::env(POWER_TILE_COUNT)"
}
set tiles $found
if {[info exists ::env(POWER_TILES)] && $::env(POWER_TILES) ne ""} {
  set tiles $::env(POWER_TILES)
}
foreach tile $tiles {
  if {![info exists toggles($tile,clk)]} {
    fail "no scope of tile $tile in $::env(POWER_SAIF)"
  }
  if {[info exists unknown($tile)]} {
    fail "tile $tile has unknown or floating bits"
  }
  set data_toggles 0
  foreach name [array names toggles $tile,chain_in_data*] {
    incr data_toggles $toggles($name)
  }
  if {$toggles($tile,clk) == 0 || $toggles($tile,chain_in_valid) == 0 || $data_toggles == 0} {
    fail "tile $tile has no activity"
  }
}

# Sign-off takes its activity from tile 0
set reference 0
if {$reference ni $tiles} {
  fail "tile $reference, whose activity sign-off takes, is not among tiles $tiles"
}

# Map the tile's pins to signal bits
# A register's output is its QN, so it toggles with the bit and is high while the bit is low. A clock
# gate's copies from the clock tree share the original's enable and so its gated clock. A net that keeps
# a signal's name carries its value, and its driver is annotated with it.
set annotations {}
set registers 0
foreach instance [get_cells *] {
  set name [plain_name $instance]
  set cell [get_property $instance ref_name]
  if {[string match SDF* $cell] || [string match DFF* $cell]} {
    regsub {\$.*$} $name {} bit
    if {![info exists toggles($reference,$bit)]} {
      fail "register $name has no signal bit $bit"
    }
    lappend annotations pin [cell_pin $instance QN] $bit 1
    incr registers
  } elseif {[string match ICG* $cell]} {
    regsub {_copy\d+$} $name {} gate
    foreach {pin port} {GCLK GCLK ENA ENA} {
      if {![info exists toggles($reference,$gate.$port)]} {
        fail "clock gate $name has no signal $gate.$port"
      }
      lappend annotations pin [cell_pin $instance $pin] $gate.$port 0
    }
  }
}
set named_nets 0
foreach net [get_nets *] {
  set name [plain_name $net]
  if {![info exists toggles($reference,$name)]} {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] + [llength $ports] != 1} {
    continue
  }
  if {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set cell [get_property [$driver instance] ref_name]
    if {[string match SDF* $cell] || [string match DFF* $cell] || [string match ICG* $cell]} {
      continue
    }
    lappend annotations pin $driver $name 0
  } else {
    lappend annotations port [lindex $ports 0] $name 0
  }
  incr named_nets
}
puts "mapped $registers registers, [llength [get_cells -quiet -filter {ref_name =~ ICG*} *]] clock gates and $named_nets named nets after [expr {[clock seconds] - $start}] s"

# Find the clock network
# Walk from the clock port through buffers, inverters and clock gates to the register clock pins.
set clock_cells {}
set frontier [get_nets -quiet clk]
if {![llength $frontier]} {
  fail "no clock net clk"
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [$pin instance]
      set cell [get_property $instance ref_name]
      set name [plain_name $instance]
      if {[string match ICG* $cell] && [get_property $pin lib_pin_name] ne "CLK"} {
        continue
      }
      if {[regexp {^(BUF|INV|HB|ICG)} $cell] && ![info exists in_clock($name)]} {
        set in_clock($name) 1
        lappend clock_cells $instance
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
  }
  set frontier $next
}
set register_cells [all_registers -cells]
foreach instance $register_cells {
  set is_register([plain_name $instance]) 1
}
puts "clock network of [llength $clock_cells] cells, [llength $register_cells] registers"

# Count the driver pins, the base of the annotated share
set driver_pins [concat [get_ports -filter "direction == input"] \
                        [get_pins -hierarchical * -filter "direction == output"]]

# Compute each tile's power
set all_cells [get_cells *]
set groups {total internal switching leakage register clock logic}
foreach tile $tiles {

  # Annotate the tile's own activity
  foreach {kind object bit inverted} $annotations {
    if {![info exists toggles($tile,$bit)]} {
      fail "tile $tile has no signal bit $bit"
    }
    set density [expr {$toggles($tile,$bit) / $duration_ns}]
    set duty [expr {double($high($tile,$bit)) / $duration}]
    if {$inverted} {
      set duty [expr {1.0 - $duty}]
    }
    if {$kind eq "port"} {
      set_power_activity -input_ports $object -density $density -duty $duty
    } else {
      set_power_activity -pins $object -density $density -duty $duty
    }
  }

  # Sum the power by group
  foreach group $groups {
    set power($tile,$group) 0.0
  }
  foreach instance $all_cells {
    set figures [sta::instance_power $instance [sta::cmd_scene]]
    set name [plain_name $instance]
    if {[info exists in_clock($name)]} {
      set group clock
    } elseif {[info exists is_register($name)]} {
      set group register
    } else {
      set group logic
    }
    foreach part {internal switching leakage total} value $figures {
      set power($tile,$part) [expr {$power($tile,$part) + 1e3 * $value}]
    }
    set power($tile,$group) [expr {$power($tile,$group) + 1e3 * [lindex $figures 3]}]
  }

  # Check the sum against the timer's own report
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s} $report -> - - - reported]
      || ![string is double -strict $reported]} {
    fail "tile $tile: no total in the power report"
  }
  if {abs(1e3 * $reported - $power($tile,total)) > 1e-3 * $power($tile,total)} {
    fail [format "tile %d: instances sum to %.3f mW, the report gives %.3f mW" $tile $power($tile,total) \
            [expr {1e3 * $reported}]]
  }

  # Count the annotated drivers
  set annotated 0
  foreach pin $driver_pins {
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
  set share($tile) [expr {100.0 * $annotated / [llength $driver_pins]}]
  if {$share($tile) < $::env(POWER_SHARE_FLOOR)} {
    fail [format "tile %d: %.1f%% of driver pins annotated, below the floor of %s%%" $tile $share($tile) \
            $::env(POWER_SHARE_FLOOR)]
  }
  puts [format "tile %2d  %.1f%% annotated  %.3f mW (register %.3f, clock %.3f, logic %.3f)  after %d s" \
          $tile $share($tile) $power($tile,total) $power($tile,register) $power($tile,clock) $power($tile,logic) \
          [expr {[clock seconds] - $start}]]
}

# Scale to sign-off
# The whole tile is scaled by the ratio of sign-off's tile 0 to this analysis' tile 0, and each group by
# its own ratio, because the propagated logic activity is overstated far more than the annotated clock.
lassign $::env(POWER_SIGNOFF_GROUPS_MW) signoff(register) signoff(clock) signoff(logic)
set signoff(total) $::env(POWER_SIGNOFF_TILE_MW)
foreach group {total register clock logic} {
  set ratio($group) [expr {$signoff($group) / $power($reference,$group)}]
}
foreach tile $tiles {
  set scaled($tile) [expr {$power($tile,total) * $ratio(total)}]
  set by_group($tile) 0.0
  foreach group {register clock logic} {
    set by_group($tile) [expr {$by_group($tile) + $power($tile,$group) * $ratio($group)}]
  }
}

# Write the table
set table [open $::env(POWER_TABLE) w]
puts $table [join [concat tile share_pct [lmap group $groups {string cat $group _mw}] scaled_mw group_scaled_mw] \t]
puts [format "%4s %6s %8s %8s %9s %7s %8s %6s %6s %7s %8s" tile share total internal switching leakage register \
        clock logic scaled by_group]
foreach tile $tiles {
  set row [list $tile [format %.1f $share($tile)]]
  foreach group $groups {
    lappend row [format %.3f $power($tile,$group)]
  }
  lappend row [format %.3f $scaled($tile)] [format %.3f $by_group($tile)]
  puts $table [join $row \t]
  puts [format "%4d %5.1f%% %8.3f %8.3f %9.3f %7.3f %8.3f %6.3f %6.3f %7.3f %8.3f" {*}$row]
}
close $table

# Compare with sign-off and sum the array
set least $reference
foreach tile $tiles {
  if {$power($tile,total) < $power($least,total)} {
    set least $tile
  }
}
puts [format "tile %d: %.3f mW here, %.3f mW at sign-off, ratio %.4f (register %.4f, clock %.4f, logic %.4f)" \
        $reference $power($reference,total) $signoff(total) $ratio(total) $ratio(register) $ratio(clock) $ratio(logic)]
puts [format "tile %d: %.3f mW here, %.1f%% of tile %d, scaled %.3f mW, by group %.3f mW" $least \
        $power($least,total) [expr {100.0 * $power($least,total) / $power($reference,total)}] $reference \
        $scaled($least) $by_group($least)]

# Sign-off counts every tile at tile 0's activity, so the rest of the macro is its total less 16 such tiles
if {$tiles eq $found} {
  set count [llength $tiles]
  foreach name {own scaled by_group} {
    set sum($name) 0.0
  }
  foreach tile $tiles {
    set sum(own) [expr {$sum(own) + $power($tile,total)}]
    set sum(scaled) [expr {$sum(scaled) + $scaled($tile)}]
    set sum(by_group) [expr {$sum(by_group) + $by_group($tile)}]
  }
  set rest [expr {$::env(POWER_SIGNOFF_TOP_MW) - $count * $signoff(total)}]
  puts [format "sum of %d tiles: %.2f mW here, %.2f mW scaled, %.2f mW by group, %.2f mW at tile %d's activity" \
          $count $sum(own) $sum(scaled) $sum(by_group) [expr {$count * $signoff(total)}] $reference]
  puts [format "macro: %.1f mW at tile %d's activity (sign-off), %.1f mW at each tile's own (scaled), %.1f mW by group, %.1f mW all at tile %d's (scaled)" \
          $::env(POWER_SIGNOFF_TOP_MW) $reference [expr {$rest + $sum(scaled)}] [expr {$rest + $sum(by_group)}] \
          [expr {$rest + $count * $scaled($least)}] $least]
}
puts "TILE POWER PASS [llength $tiles] tiles after [expr {[clock seconds] - $start}] s"
