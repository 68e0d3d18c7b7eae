# Top flow checks

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(TOP_CHECK_STAGE)
switch $stage {
  floorplan {
    load_design 2_floorplan.odb 2_floorplan.sdc
    set logs {1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn}
  }
  place {
    load_design 3_place.odb 3_place.sdc
    set logs {1_synth 2_1_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp}
  }
  default {
    utl::error FLW 740 "unknown check stage $stage"
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/top_checks_$stage.txt
set report [open $report_file w]
set failures {}

proc record {line} {
  global report
  puts $line
  puts $report $line
}

proc fail {check line} {
  global failures
  lappend failures $check
  record "FAIL $check: $line"
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

record "top checks after $stage"

# Constraints that match nothing
# The first session that reads the SDC (1_synth) logs each name that matched no object; later stages read
# the SDC as written back, without those names.
set unmatched 0
foreach stem $logs {
  set path $::env(LOG_DIR)/$stem.log
  if {![file exists $path]} {
    fail constraints "the log $path is missing"
    continue
  }
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\[WARNING STA-[0-9]+\] (.* '[^']*' not found|no valid objects)} $line]} {
      fail constraints "$stem: $line"
      incr unmatched
    }
  }
  close $channel
}
if {!$unmatched} { record "pass constraints: every SDC name matched an object" }

# Unconstrained endpoints
set setup_file $::env(REPORTS_DIR)/top_check_setup_$stage.txt
check_setup -verbose -unconstrained_endpoints > $setup_file
set channel [open $setup_file]
set setup_text [string trim [read $channel]]
close $channel

# Before placement the scan inputs are not stitched yet. An SI pin without a net is set aside there and
# counted; after placement every one must be on a chain.
array set open_input {}
if {$stage eq "floorplan"} {
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      set open_input([string map {\\ {}} [$inst getName]]/SI) 1
    }
  }
}
set open_inputs 0
set others {}
foreach line [lrange [split $setup_text "\n"] 1 end] {
  set pin_name [string trim $line]
  if {$pin_name eq ""} continue
  if {[info exists open_input($pin_name)]} {
    incr open_inputs
  } else {
    lappend others $pin_name
  }
}
if {$open_inputs} {
  record "   $open_inputs scan inputs left open until the chains are stitched after placement"
}
if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_text -> count] && ![llength $others]} {
  record "pass endpoints: every endpoint is constrained but the open scan inputs"
} elseif {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_text -> count]} {
  fail endpoints "[llength $others] of $count unconstrained endpoints are not open scan inputs, listed in $setup_file"
} elseif {$setup_text ne ""} {
  fail endpoints "check_setup reported: [lindex [split $setup_text "\n"] 0]"
} else {
  record "pass endpoints: every endpoint is constrained"
}

# Macro legality
# Every macro is placed and fixed inside the core, on the manufacturing grid, in one of the planned
# orientations, clear of the other macros, and each tile's signal pins lie on the routing tracks.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {LOCKED FIRM COVER}} {
    fail macros "$name is $status, not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
    incr macro_faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail macros "$name is off the manufacturing grid at ([microns $x], [microns $y])"
    incr macro_faults
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail macros "$name is placed [$inst getOrient], planned R0 or MY"
    incr macro_faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr macro_faults
    }
  }
}
array set on_track {}
set off_track 0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "sic_tile"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set key "[$layer getName],$horizontal"
    if {![info exists on_track($key)]} {
      set tracks [$block findTrackGrid $layer]
      foreach line [expr {$horizontal ? [$tracks getGridY] : [$tracks getGridX]}] { set on_track($key,$line) 1 }
      set on_track($key) 1
    }
    set box [$iterm getBBox]
    set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {![info exists on_track($key,$centre)]} {
      if {$off_track < 5} { fail macros "[$inst getName]/[[$iterm getMTerm] getName] is off the [$layer getName] tracks" }
      incr off_track
      incr macro_faults
    }
  }
}
if {$off_track} { record "   $off_track tile pins off track in all" }

# SRAMs in two rows of four, each pin edge facing a strip of rows at least 10 um wide
set sram_rows {}
set sram_faults 0
foreach inst $macros {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  dict lappend sram_rows [[$inst getBBox] yMin] [$inst getName]
  set box [$inst getBBox]
  set pin_x ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_x [[$iterm getBBox] xMin]
      break
    }
  }
  set west [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x}]
  set strip [expr {round(10 * $dbu)}]
  set x0 [expr {$west ? [$box xMin] - $strip : [$box xMax]}]
  set x1 [expr {$x0 + $strip}]
  set clear [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
  foreach other $macros {
    set b [$other getBBox]
    if {$other ne $inst && [$b xMin] < $x1 && $x0 < [$b xMax] && [$b yMin] < [$box yMax] && [$box yMin] < [$b yMax]} {
      set clear 0
    }
  }
  if {!$clear} {
    fail srams "[$inst getName] has its pins on the [expr {$west ? "west" : "east"}] edge, which faces no strip of rows"
    incr sram_faults
  }
}
if {[dict size $sram_rows] != 2 || [lsort -unique [lmap {y names} $sram_rows {llength $names}]] ne "4"} {
  fail srams "the SRAMs stand in [dict size $sram_rows] rows, not two rows of four"
  incr sram_faults
}
if {!$sram_faults} {
  record "pass srams: 8 SRAMs in two rows of four, each pin edge facing a strip of rows"
}

if {$stage eq "place"} {
  if {[catch {check_placement -verbose} message]} {
    fail macros "the placement is not legal: $message"
    incr macro_faults
  } else {
    record "pass legality: every cell on a row and site, without overlap"
  }
}
if {!$macro_faults} {
  record "pass macros: [llength $macros] macros fixed inside the core, apart, in R0 or MY, tile pins on track"
}

# Supplies
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  fail supplies "[llength $loose] supply pins are not on a supply net, first [lrange $loose 0 4]"
} else {
  record "pass supplies: every supply pin is on its net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/top_grid_$net.rpt} message]} {
    fail supplies "$net: $message"
  } else {
    record "pass supplies: the $net grid reaches every macro and row"
  }
}

# Scan flops and chains
# Every flop of the top is a scan flop with SE on scan_en. After placement each chain runs from scan_in[c]
# into a tile's scan_in[c] and, behind the tiles, from a tile's scan_out[c] through top flops to
# scan_out[c], and together the chains hold every scan flop once.
proc through_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Follow a net and the buffers behind it to its scan inputs, tile pins of one name and ports
proc scan_links {net tile_pin} {
  set links {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend links $inst
      } elseif {$master eq "sic_tile" && $pin eq $tile_pin} {
        lappend links $inst
      } elseif {[string match BUF* $master] && $pin eq "A" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $links $ports]
}

set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_faults 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    if {$scan_faults < 5} { fail scan "[$inst getName] is a $master, not a scan flop" }
    incr scan_faults
  } elseif {[string match SDF* $master]} {
    lappend scan_flops [$inst getName]
    if {[through_buffers [[$inst findITerm SE] getNet]] ne $scan_port_net} {
      if {$scan_faults < 5} { fail scan "[$inst getName]/SE is not on scan_en" }
      incr scan_faults
    }
  }
}
if {$stage eq "place"} {
  array set on_chain {}
  for {set chain 0} {$chain < 8} {incr chain} {
    # Check the port's way into the first tile
    lassign [scan_links [[$block findBTerm "scan_in\[$chain\]"] getNet] "scan_in\[$chain\]"] links ports
    if {[llength $links] != 1 || [[[lindex $links 0] getMaster] getName] ne "sic_tile"} {
      fail scan "scan_in\[$chain\] reaches [llength $links] loads, not one tile"
      incr scan_faults
      continue
    }

    # Walk the tiles to the one whose output leaves the array
    set tile [lindex $links 0]
    set tiles 1
    while 1 {
      lassign [scan_links [[$tile findITerm "scan_out\[$chain\]"] getNet] "scan_in\[$chain\]"] links ports
      if {[llength $links] == 1 && [[[lindex $links 0] getMaster] getName] eq "sic_tile" && $tiles < 16} {
        set tile [lindex $links 0]
        incr tiles
      } else {
        break
      }
    }

    # Walk the top flops behind it to the port
    set length 0
    set end ""
    while {$end eq ""} {
      if {[llength $links] > 1} {
        set end "a fork after $length top flops"
      } elseif {[llength $links] == 1} {
        set inst [lindex $links 0]
        if {[[$inst getMaster] getName] eq "sic_tile"} {
          set end "a tile after $length top flops"
        } elseif {[info exists on_chain([$inst getName])]} {
          set end "a loop at [$inst getName]"
        } else {
          set on_chain([$inst getName]) $chain
          incr length
          set net [[$inst findITerm QN] getNet]
          if {$net eq "NULL"} {
            set end "nothing"
          } else {
            lassign [scan_links $net "scan_in\[$chain\]"] links ports
          }
        }
      } elseif {[lsearch -exact $ports "scan_out\[$chain\]"] >= 0} {
        set end "scan_out\[$chain\]"
      } else {
        set end "nothing"
      }
    }
    if {$end ne "scan_out\[$chain\]" || $tiles != 16} {
      fail scan "chain $chain runs through $tiles tiles and ends at $end after $length top flops"
      incr scan_faults
    } else {
      record "   chain $chain: scan_in, 16 tiles, then $length top flops to $end"
    }
  }
  set missing [expr {[llength $scan_flops] - [array size on_chain]}]
  if {$missing} {
    fail scan "$missing of [llength $scan_flops] scan flops are on no chain"
    incr scan_faults
  }
}
if {!$scan_faults} {
  record "pass scan: [llength $scan_flops] scan flops with SE on scan_en[expr {$stage eq "place" ? ", each on one of the eight chains" : ""}]"
}

# Cells and utilization of the top region
# The region runs from the core's west edge to the first tile column; its rows are what the SRAM halos and
# the cuts left.
set region_east 1e12
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "sic_tile"} {
    set region_east [expr {min($region_east, [[$inst getBBox] xMin])}]
  }
}
set cells 0
set cell_area 0.0
set region_area 0.0
set slvt 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr cells
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  lassign [$inst getLocation] x y
  if {$x < $region_east} {
    set region_area [expr {$region_area + $area}]
  } else {
    incr outside
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [expr {min([$box xMax], $region_east)}]
  if {$x1 > $x0} {
    set row_area [expr {$row_area + ($x1 - $x0) * ([$box yMax] - [$box yMin]) / double($dbu) / $dbu}]
  }
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} { incr taps }
}
record [format "cells: %d of the top's own (%.1f um2, %.1f%% SLVT), %d taps and end caps, %d east of the region" \
  $cells $cell_area [expr {$cells ? 100.0 * $slvt / $cells : 0}] $taps $outside]
record [format "region: %.1f um2 of cells on %.1f um2 of rows, utilization %.1f%%" \
  $region_area $row_area [expr {$row_area > 0 ? 100.0 * $region_area / $row_area : 0}]]

# Timing after placement
# Setup binds at the slow corner; the report lists the worst path of each group there.
if {$stage eq "place"} {
  estimate_parasitics -placement
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set paths_file $::env(REPORTS_DIR)/top_paths_place.txt
  report_checks -path_delay max -scenes slow -group_path_count 1 -format end > $paths_file
  report_checks -path_delay max -scenes slow -group_path_count 1 -fields {capacitance slew fanout} >> $paths_file
  set clock_period [sta::time_sta_ui [[sta::find_clock clk] period]]
  set target [expr {-0.05 * $clock_period}]
  record [format "timing: setup WNS %.1f ps, TNS %.1f ps at placement (target WNS above %.0f ps: %s), paths in %s" \
    $wns $tns $target [expr {$wns >= $target ? "met" : "missed"}] $paths_file]
}

close $report
if {[llength $failures]} {
  utl::error FLW 741 "[llength $failures] top checks failed after $stage, see $report_file"
}
puts "top checks after $stage: all passed, see $report_file"
