# Tile floorplan and scan rules

# Holds the placed tile and the flow's settings to the floorplan and scan
# targets. It reads the settings as the flow resolved them (TILE_VARS), the
# floorplan database after the scan swap (TILE_FLOORPLAN_DB) and the placed
# database (TILE_DB). Each rule prints one line, and a miss or a rule that
# cannot run makes the script exit non-zero.
set target_utilization 60.0
set utilization_tolerance 2.0
set target_aspect [expr {2.0 / 3.0}]
set aspect_tolerance 0.005
set core_margin_um 0.5
set chains 8
set slvt_limit 25.0

set misses {}
proc rule {name body} {
  puts -nonewline [format "%-28s " $name]
  flush stdout
  if {[catch {uplevel #0 $body} result]} {
    lappend ::misses $name
    puts "MISS  $result"
  } else {
    puts "ok    $result"
  }
}

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} { error $message }
}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

puts "== settings: $::env(TILE_VARS)"
source $::env(TILE_VARS)

rule routing_layers {
  require {$::env(MAX_ROUTING_LAYER) eq "M6"} "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M6"
  require {$::env(MIN_ROUTING_LAYER) in {M1 M2}} "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"
  format "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

rule threshold_voltages {
  set flavours $::env(ASAP7_USE_VT)
  require {[lindex $flavours 0] eq "LVT"} "LVT is not the first flavour in ASAP7_USE_VT ($flavours)"
  format "flavours $flavours"
}

rule scan_flop_mapping {
  require {"DFFHQx4*" in $::env(DONT_USE_CELLS)} "DFFHQx4 is not in DONT_USE_CELLS"
  format "DFFHQx4 excluded, flops map to DFFHQN"
}

puts "== floorplan database: $::env(TILE_FLOORPLAN_DB)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(TILE_FLOORPLAN_DB)

# Cell area over core area, fill and decap cells aside
proc utilization {block} {
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

rule utilization {
  set value [utilization [[$::floorplan_db getChip] getBlock]]
  require {abs($value - $::target_utilization) <= $::utilization_tolerance} \
    [format "%.1f%% after the scan swap, target %.0f%% +- %.0f" $value $::target_utilization $::utilization_tolerance]
  format "%.1f%% after the scan swap" $value
}

puts "== placed database: $::env(TILE_DB)"
read_db $::env(TILE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

rule placed_utilization {
  format "%.1f%% with port and repair buffers" [utilization $::block]
}

rule aspect_ratio {
  set ratio [expr {double([$::die dx]) / [$::die dy]}]
  require {abs($ratio / $::target_aspect - 1) <= $::aspect_tolerance} \
    [format "width:height %.4f, target 2:3" $ratio]
  format "%s x %s um, width:height %.4f" [microns [$::die dx]] [microns [$::die dy]] $ratio
}

rule keepouts {
  set margin [expr {round($::core_margin_um * $::dbu)}]
  require {[$::core xMin] - [$::die xMin] >= $margin && [$::die xMax] - [$::core xMax] >= $margin
    && [$::core yMin] - [$::die yMin] >= $margin && [$::die yMax] - [$::core yMax] >= $margin} \
    "core margin under $::core_margin_um um"
  set outside {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$::core xMin] || [$box xMax] > [$::core xMax] || [$box yMin] < [$::core yMin] || [$box yMax] > [$::core yMax]} {
      lappend outside [$inst getName]
    }
  }
  require {[llength $outside] == 0} "[llength $outside] cells in the edge keep-out, first [lindex $outside 0]"
  format "no cell within [microns [expr {[$::core xMin] - [$::die xMin]}]] um of the edges"
}

rule macros {
  set macros 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
  }
  require {$macros == 0} "$macros macros in a tile that has none"
  format "none"
}

# Pin geometry
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { error "[$bterm getName] has [llength $pins] pins" }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} { error "[$bterm getName] has [llength $boxes] shapes" }
  return [lindex $boxes 0]
}

proc matching_output {name} {
  if {$name eq "scan_en_in"} { return scan_en_out }
  return [string map {chain_in_ chain_out_ ring_in_ ring_out_ scan_in scan_out} $name]
}

proc on_track {layer axis value} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [expr {[lsearch -exact -integer $tracks $value] >= 0}]
}

rule pin_sides {
  set count 0
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    set direction [$bterm getIoType]
    if {$name eq "clk" || [string match tile_id* $name]} {
      require {[$box yMin] == [$::die yMin] && $direction eq "INPUT"} "$name is not on the south edge"
      require {[[$box getTechLayer] getName] eq "M5"} "$name is not on M5"
    } elseif {$direction eq "INPUT"} {
      require {[$box xMin] == [$::die xMin]} "input $name is not on the west edge"
    } else {
      require {[$box xMax] == [$::die xMax]} "output $name is not on the east edge"
    }
    incr count
  }
  format "$count signal pins: inputs west, outputs east, clk and tile_id south"
}

rule mirrored_heights {
  set pairs 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || [string match tile_id* [$bterm getName]]} continue
    set output [$::block findBTerm [matching_output [$bterm getName]]]
    require {$output ne "NULL"} "[$bterm getName] has no matching output"
    set in_box [pin_box $bterm]
    set out_box [pin_box $output]
    set layer [[$in_box getTechLayer] getName]
    require {[$in_box yMin] == [$out_box yMin] && [$in_box yMax] == [$out_box yMax]} \
      "[$bterm getName] and [$output getName] differ in height"
    require {$layer eq [[$out_box getTechLayer] getName]} "[$bterm getName] and [$output getName] differ in layer"
    require {[on_track $layer y [expr {([$in_box yMin] + [$in_box yMax]) / 2}]]} "[$bterm getName] is off the $layer tracks"
    incr pairs
  }
  format "$pairs input and output pairs at equal heights on tracks"
}

rule ring_band {
  set lowest [$::die yMax]
  foreach bterm [$::block getBTerms] {
    if {![string match ring_* [$bterm getName]]} continue
    set box [pin_box $bterm]
    require {[[$box getTechLayer] getName] eq "M6"} "[$bterm getName] is not on M6"
    set lowest [expr {min($lowest, [$box yMin])}]
  }
  require {$lowest > [$::die yMin] + [$::die dy] / 2} "ring pins reach down to [microns $lowest] um"
  format "ring pins on M6 above [microns $lowest] um"
}

rule clock_pin {
  set box [pin_box [$::block findBTerm clk]]
  set middle [expr {([$::die xMin] + [$::die xMax]) / 2}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  require {$centre == $middle} "clk at [microns $centre] um, middle [microns $middle] um"
  require {[on_track M5 x $centre]} "clk is off the M5 tracks"
  format "clk on M5 at [microns $centre] um, the middle of the south edge"
}

rule supply_pins {
  set found {}
  foreach name {VDD VSS} {
    set bterm [$::block findBTerm $name]
    require {$bterm ne "NULL"} "no $name pin"
    set spans [dict create]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} { error "$name has a pin on [[$box getTechLayer] getName]" }
        set key "[$box yMin] [$box yMax]"
        dict set spans $key [expr {[dict exists $spans $key] && [dict get $spans $key]
          || [$box xMin] == [$::die xMin] && [$box xMax] == [$::die xMax]}]
      }
    }
    require {[dict size $spans] > 0} "$name has no M6 pin"
    dict for {key full} $spans {
      require {$full} "$name pin at [microns [lindex $key 0]] um does not span the width"
    }
    lappend found "[dict size $spans] $name"
  }
  format "M6 straps across the full width: [join $found {, }]"
}

rule layers_used {
  set top [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [$wire getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
          error "[$net getName] has a wire on [$layer getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { error "[$net getName] is already routed at placement" }
  }
  format "supply straps at M6 and below"
}

# Follow a net through buffers to the scan inputs and ports it reaches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

rule scan_chains {
  set visited [dict create]
  set lengths {}
  for {set chain 0} {$chain < $::chains} {incr chain} {
    set bterm [$::block findBTerm "scan_in\[$chain\]"]
    require {$bterm ne "NULL"} "no scan_in\[$chain\]"
    set net [$bterm getNet]
    set length 0
    while 1 {
      set loads [scan_loads $net]
      require {[llength $loads] == 1} "chain $chain splits or stops after $length flops"
      set load [lindex $loads 0]
      if {[string match *BTerm* $load]} {
        require {[$load getName] eq "scan_out\[$chain\]"} "chain $chain ends at [$load getName]"
        break
      }
      set inst [$load getInst]
      require {![dict exists $visited [$inst getName]]} "[$inst getName] is on two chains"
      dict set visited [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
      require {$net ne "NULL"} "[$inst getName] has no QN net"
    }
    lappend lengths $length
  }
  set flops 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    require {![regexp {^(DFF|DHL|DLL)} $master]} "[$inst getName] is a $master, not a scan flop"
    if {[string match SDF* $master]} {
      incr flops
      require {[dict exists $visited [$inst getName]]} "[$inst getName] is on no chain"
    }
  }
  require {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chain lengths $lengths"
  format "$::chains chains west to east, $flops flops, lengths $lengths"
}

rule scan_enable {
  set reached [dict create]
  set nets [list [[$::block findBTerm scan_en_in] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        dict set reached [$inst getName]/[[$iterm getMTerm] getName] 1
      }
    }
  }
  set gates 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      require {[dict exists $reached [$inst getName]/SE]} "[$inst getName]/SE is not on scan_en_in"
    }
    if {[string match ICG* $master]} {
      require {[dict exists $reached [$inst getName]/SE]} "[$inst getName]/SE is not on scan_en_in"
      incr gates
    }
  }
  format "every scan flop and $gates clock gates on scan_en_in"
}

rule slvt_share {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set share [expr {100.0 * $slvt / max(1, $cells)}]
  require {$share <= $::slvt_limit} [format "%.1f%% SLVT of %d cells, limit %.0f%%" $share $cells $::slvt_limit]
  format "%.1f%% SLVT of %d cells" $share $cells
}

if {[llength $misses]} {
  puts "FLOORPLAN RULES MISSED: $misses"
  exit 1
}
puts "FLOORPLAN RULES MET"
