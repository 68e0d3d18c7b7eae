# Drop along the top's supply mesh

proc fail {reason} {
  puts "MESH DROP FAIL $reason"
  exit 1
}

proc positive {name} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
  set value [string trim $::env($name)]
  if {![string is double -strict $value] || $value <= 0} { fail "$name is '$value', not a positive number" }
  return $value
}

proc text_of {path} {
  if {![file readable $path]} { fail "no file $path" }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Index of the first box that holds a point, or -1
proc box_holding {boxes x y} {
  set index 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $index }
    incr index
  }
  return -1
}

# Borders half way between sorted centres, and the index of the catchment that holds a value
proc borders {centres} {
  set result {}
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] { lappend result [expr {($a + $b) / 2.0}] }
  return $result
}

proc catchment {borders value} {
  return [expr {[lsearch -bisect -real $borders $value] + 1}]
}

proc bounds {borders index} {
  set low [expr {$index == 0 ? -1e9 : [lindex $borders [expr {$index - 1}]]}]
  set high [expr {$index == [llength $borders] ? 1e9 : [lindex $borders $index]}]
  return [list $low $high]
}

# Share of the span low..high that lies in from..to
proc overlap {low high from to} {
  if {$high == $low} { return [expr {$low >= $from && $low < $to ? 1.0 : 0.0}] }
  set span [expr {min($high, $to) - max($low, $from)}]
  return [expr {$span > 0 ? $span / double($high - $low) : 0.0}]
}

# Layers and cut count of a via shape
proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} { set via [$box getTechVia] }
  if {$via eq "NULL"} { return {} }
  set cuts 0
  foreach shape [$via getBoxes] {
    if {[[$shape getTechLayer] getType] eq "CUT"} { incr cuts }
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cuts]
}

# Drop below the supply at each node of one strap
# The nodes are its feeds and taps in x order. G v = I is tridiagonal and is solved by elimination.
proc strap_drops {xs feed_cuts tap_amps width sheet_ohms cut_ohms} {
  set count [llength $xs]
  set links {}
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] { lappend links [expr {$width / ($sheet_ohms * ($b - $a))}] }
  set diagonal {}
  for {set i 0} {$i < $count} {incr i} {
    set g [expr {[lindex $feed_cuts $i] / $cut_ohms}]
    if {$i > 0} { set g [expr {$g + [lindex $links [expr {$i - 1}]]}] }
    if {$i < $count - 1} { set g [expr {$g + [lindex $links $i]}] }
    lappend diagonal $g
  }
  set currents $tap_amps
  for {set i 1} {$i < $count} {incr i} {
    set link [lindex $links [expr {$i - 1}]]
    set factor [expr {$link / [lindex $diagonal [expr {$i - 1}]]}]
    lset diagonal $i [expr {[lindex $diagonal $i] - $factor * $link}]
    lset currents $i [expr {[lindex $currents $i] + $factor * [lindex $currents [expr {$i - 1}]]}]
  }
  set drops [lrepeat $count 0.0]
  lset drops end [expr {[lindex $currents end] / [lindex $diagonal end]}]
  for {set i [expr {$count - 2}]} {$i >= 0} {incr i -1} {
    lset drops $i [expr {([lindex $currents $i] + [lindex $links $i] * [lindex $drops [expr {$i + 1}]]) / [lindex $diagonal $i]}]
  }
  return $drops
}

if {[catch {

# Settings
set sheet_ohms [positive MESH_SHEET_OHMS]
set cut_ohms [positive MESH_VIA_OHMS]
set volts [positive MESH_VOLTS]
set budget_pct [positive MESH_BUDGET_PCT]
set nets {VDD VSS}
set extra_mw [expr {[info exists ::env(MESH_MACRO_MW)] ? $::env(MESH_MACRO_MW) : {}}]
if {[llength $extra_mw] % 2} { fail "MESH_MACRO_MW is '$extra_mw', not pairs of master and mW" }
foreach {master mw} $extra_mw {
  if {![string is double -strict $mw] || $mw < 0} { fail "MESH_MACRO_MW gives $master '$mw' mW" }
}
puts "mesh: M8 at $sheet_ohms ohm a square, V8 at $cut_ohms ohm a cut, supply $volts V, budget $budget_pct% a rail"

# Read the sign-off run of the top
if {![info exists ::env(MESH_SIGNOFF)]} { fail "MESH_SIGNOFF is not set" }
set signoff $::env(MESH_SIGNOFF)
set report [text_of $signoff/report.json]
if {![regexp {"power_mw":\s*(?:\{\s*"value":\s*)?([0-9.eE+-]+)} $report -> signoff_mw]} {
  fail "no power_mw figure in $signoff/report.json"
}
foreach net $nets {
  if {![regexp "\"name\":\\s*\"drop/$net\"\[^\}\]*\"text\":\\s*\"(\[0-9.\]+) %" $report -> pct]} {
    fail "no drop/$net item in $signoff/report.json"
  }
  dict set signoff_pct $net $pct
}

# Take the resistances that sign-off put on M8 and V8
# The technology LEF gives no layer a resistance, so sign-off supplies its own, and its IR script lists them.
foreach net $nets {
  set script [text_of $signoff/ir/$net.tcl]
  if {![regexp {"M8" "([0-9.eE+-]+)"} $script -> so_sheet] || ![regexp {"V8" "([0-9.eE+-]+)"} $script -> so_cut]} {
    fail "no M8 or V8 resistance in $signoff/ir/$net.tcl"
  }
  if {![string is double -strict $so_sheet] || $so_sheet <= 0 || ![string is double -strict $so_cut] || $so_cut <= 0} {
    fail "sign-off gave M8 '$so_sheet' and V8 '$so_cut' for $net"
  }
  dict set signoff_ohms $net [list $so_sheet $so_cut]
  puts [format "mesh: sign-off of %s: %s%%, with M8 at %s ohm a square and V8 at %s ohm a cut" \
    $net [dict get $signoff_pct $net] $so_sheet $so_cut]
}

# Read the routed database
if {![info exists ::env(MESH_ODB)]} { fail "MESH_ODB is not set" }
set odb_path $::env(MESH_ODB)
if {![file readable $odb_path]} { fail "no file $odb_path" }
read_db $odb_path
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Build the load map
# A hardened tile stands in sign-off's power report at 0 W and an SRAM at its Liberty power only. Sign-off
# adds the tile's own run and each SRAM's stated power, so MESH_MACRO_MW adds them here too.
set power_path $signoff/power/instances.tsv
if {![file readable $power_path]} { fail "no file $power_path" }
set stream [open $power_path]
set header [split [gets $stream] "\t"]
set name_column [lsearch -exact $header instance]
set watts_column [lsearch -exact $header total_w]
if {$name_column < 0 || $watts_column < 0} { fail "$power_path has no instance and total_w columns" }
set by_name [dict create]
foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
set loads {}
set total_w 0.0
set line_number 1
while {[gets $stream line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  set name [lindex $fields $name_column]
  set watts [lindex $fields $watts_column]
  if {![string is double -strict $watts] || $watts < 0} { fail "$power_path line $line_number: unparsed power '$watts'" }
  if {![dict exists $by_name $name]} { fail "$power_path line $line_number: $name is not in $odb_path" }
  set inst [dict get $by_name $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $extra_mw $master]} { set watts [expr {$watts + 1e-3 * [dict get $extra_mw $master]}] }
  if {$watts > 0} {
    lappend loads [list $inst $watts]
    set total_w [expr {$total_w + $watts}]
  }
}
close $stream
set total_mw [expr {1e3 * $total_w}]
if {$total_mw <= 0} { fail "the load map of $power_path draws no current" }
puts [format "mesh: load map %.1f mW over %d instances, %.1f mA at %s V (sign-off %.1f mW)" \
  $total_mw [llength $loads] [expr {$total_mw / $volts}] $volts $signoff_mw]

# Hold the map to the sign-off figure, so that a missing or doubled macro power is caught
if {abs($total_mw - $signoff_mw) > 0.01 * $signoff_mw} {
  fail [format "the load map gives %.1f mW and sign-off %.1f mW" $total_mw $signoff_mw]
}

set verdicts {}
set words {}
foreach net $nets {
  set net_object [$block findNet $net]
  if {$net_object eq "NULL"} { fail "no net $net in $odb_path" }

  # Collect the M8 straps, the M9 pins and the vias from M7 to M8 and from M8 to M9
  set straps {}
  set feeds {}
  set taps {}
  foreach wire [$net_object getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        lassign [via_of $box] bottom top cuts
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$bottom eq "M8" && $top eq "M9"} {
          if {$cuts < 1} { fail "$net V8 array at ($x, $y) has no cut" }
          lappend feeds [list $x $y $cuts]
        } elseif {$bottom eq "M7" && $top eq "M8"} {
          lappend taps [list $x $y]
        }
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
      }
    }
  }
  set pins {}
  foreach port [$net_object getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} continue
        lappend pins [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
      }
    }
  }
  if {[llength $straps] == 0} { fail "$net has no M8 strap in $odb_path" }
  if {[llength $pins] == 0} { fail "$net has no pin on M9 in $odb_path" }
  if {[llength $feeds] == 0} { fail "$net has no via from M8 to M9" }
  if {[llength $taps] == 0} { fail "$net has no via from M7 to M8" }
  puts [format "mesh: %s has %d M8 straps, %d M9 pins, %d V8 arrays (%s cuts), %d V7 arrays" $net [llength $straps] \
    [llength $pins] [llength $feeds] [join [lsort -unique -integer [lmap feed $feeds {lindex $feed 2}]] /] [llength $taps]]

  # Check that every V8 array lands on an M9 pin
  # Sign-off feeds a net over its pins on their highest layer, so each M9 pin stays at the supply along its
  # whole length and the model needs no M9 resistance. A V8 array off the pins would break that.
  foreach feed $feeds {
    lassign $feed x y
    if {[box_holding $pins $x $y] < 0} { fail "$net V8 array at ($x, $y) is on no M9 pin" }
  }

  # Give each strap its feeds and taps
  set strap_feeds [lrepeat [llength $straps] {}]
  set strap_taps [lrepeat [llength $straps] {}]
  foreach feed $feeds {
    lassign $feed x y cuts
    set index [box_holding $straps $x $y]
    if {$index < 0} { fail "$net V8 array at ($x, $y) lies on no M8 strap" }
    lset strap_feeds $index [concat [lindex $strap_feeds $index] [list [list $x $cuts]]]
  }
  foreach tap $taps {
    lassign $tap x y
    set index [box_holding $straps $x $y]
    if {$index < 0} { fail "$net V7 array at ($x, $y) lies on no M8 strap" }
    lset strap_taps $index [concat [lindex $strap_taps $index] [list $x]]
  }

  # Order the straps that carry taps by height
  set loaded {}
  foreach strap $straps strap_feed $strap_feeds strap_tap $strap_taps {
    if {[llength $strap_tap] == 0} continue
    if {[llength $strap_feed] == 0} { fail "$net M8 strap at ($strap) has taps and no V8 array" }
    lassign $strap x0 y0 x1 y1
    lappend loaded [list [expr {($y0 + $y1) / 2.0}] [expr {$y1 - $y0}] $strap_feed [lsort -real -unique $strap_tap]]
  }
  set loaded [lsort -real -index 0 $loaded]
  set strap_borders [borders [lmap strap $loaded {lindex $strap 0}]]
  set tap_borders [lmap strap $loaded {borders [lindex $strap 3]}]

  # Send each instance's current to its nearest taps
  # A macro's current is spread evenly over its area. M7 and the grid below are left out, so no current
  # moves from one tap to another.
  set tap_amps [lmap strap $loaded {lrepeat [llength [lindex $strap 3]] 0.0}]
  foreach load $loads {
    lassign $load inst watts
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
    set amps [expr {$watts / $volts}]
    for {set s [catchment $strap_borders $y0]} {$s <= [catchment $strap_borders $y1]} {incr s} {
      set y_share [overlap $y0 $y1 {*}[bounds $strap_borders $s]]
      set borders_x [lindex $tap_borders $s]
      for {set t [catchment $borders_x $x0]} {$t <= [catchment $borders_x $x1]} {incr t} {
        set share [expr {$y_share * [overlap $x0 $x1 {*}[bounds $borders_x $t]]}]
        if {$share > 0} { lset tap_amps $s $t [expr {[lindex $tap_amps $s $t] + $amps * $share}] }
      }
    }
  }
  set all_taps [concat {*}$tap_amps]
  set mapped_ma [expr {1e3 * [tcl::mathop::+ {*}$all_taps]}]
  if {abs($mapped_ma - $total_mw / $volts) > 1e-3 * $total_mw / $volts} {
    fail [format "%s taps carry %.1f mA of the map's %.1f mA" $net $mapped_ma [expr {$total_mw / $volts}]]
  }
  puts [format "mesh: %s load %.1f mA on %d taps of %d straps, largest tap %.3f mA" $net $mapped_ma \
    [llength $all_taps] [llength $loaded] [expr {1e3 * [tcl::mathfunc::max {*}$all_taps]}]]

  # Solve each strap at the assumed resistance and at sign-off's
  lassign [dict get $signoff_ohms $net] so_sheet so_cut
  set worst 0.0
  set worst_at {}
  set extra 0.0
  foreach strap $loaded amps_row $tap_amps {
    lassign $strap y width strap_feed taps_x
    set nodes [dict create]
    foreach x $taps_x amps $amps_row { dict set nodes $x [list 0 $amps] }
    foreach feed $strap_feed {
      lassign $feed x cuts
      if {![dict exists $nodes $x]} { dict set nodes $x {0 0.0} }
      dict set nodes $x [list [expr {[lindex [dict get $nodes $x] 0] + $cuts}] [lindex [dict get $nodes $x] 1]]
    }
    set xs [lsort -real [dict keys $nodes]]
    set feed_cuts [lmap x $xs {lindex [dict get $nodes $x] 0}]
    set amps [lmap x $xs {lindex [dict get $nodes $x] 1}]
    set drops [strap_drops $xs $feed_cuts $amps $width $sheet_ohms $cut_ohms]
    set signoff_drops [strap_drops $xs $feed_cuts $amps $width $so_sheet $so_cut]
    foreach x $xs drop $drops signoff_drop $signoff_drops {
      if {$drop > $worst} { set worst $drop; set worst_at [list $x $y] }
      set extra [expr {max($extra, $drop - $signoff_drop)}]
    }
  }

  # Add to sign-off's figure the part of the drop that its own resistances leave out
  set mesh_pct [expr {100.0 * $worst / $volts}]
  set extra_pct [expr {100.0 * $extra / $volts}]
  set sum_pct [expr {[dict get $signoff_pct $net] + $extra_pct}]
  puts [format "mesh: %s mesh drop at most %.3f mV (%.3f%%) at (%.2f, %.2f)" $net [expr {1e3 * $worst}] $mesh_pct {*}$worst_at]
  puts [format "mesh: %s beyond sign-off's resistances %.3f mV (%.3f%%); sign-off %s%% + %.3f%% = %.3f%% of %s%%" $net \
    [expr {1e3 * $extra}] $extra_pct [dict get $signoff_pct $net] $extra_pct $sum_pct $budget_pct]
  puts [format "mesh: %s sign-off %s%% + whole mesh %.3f%% = %.3f%%, which counts the mesh twice" $net \
    [dict get $signoff_pct $net] $mesh_pct [expr {[dict get $signoff_pct $net] + $mesh_pct}]]
  lappend verdicts [expr {$sum_pct <= $budget_pct}]
  lappend words [format "%s %.3f%% (sign-off %s%% + %.3f%%, mesh %.3f%%)" $net $sum_pct [dict get $signoff_pct $net] \
    $extra_pct $mesh_pct]
}

# Judge each rail against the top's share
set verdict [expr {0 in $verdicts ? "FAIL" : "PASS"}]
puts "MESH DROP $verdict [join $words {, }], budget $budget_pct% a rail"
if {$verdict ne "PASS"} { exit 1 }

} message]} {
  puts "MESH DROP FAIL $message"
  exit 1
}
