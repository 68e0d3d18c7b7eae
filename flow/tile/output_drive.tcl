# Output drive of the tile
#
# Every tile output may drive the far-end turn, which the SDCs model as 44 fF
# with a limit of 150 ps at the pin (constraints/sic_tile/func.sdc). The
# flow's repair_design does not size for that limit: in the tile's first
# build on it the outputs left through BUFx3 and BUFx5 cells placed up to
# tens of micrometres inside the tile, at up to 252 ps at the pin with
# placement parasitics. tile_output_drive takes the one buffer that drives
# each output port and, with move set, places it at the port's pin, so that
# the wire from the buffer to the pin is short; it then gives the buffer the
# weakest drive of its threshold voltage whose slew at the pin stays within
# target_ps, 13% under the SDC's 150 ps, which leaves room for the
# difference between estimated and extracted wires. The caller legalizes
# the placement afterwards.
#
# An output whose net has other loads, more than one driver or a driver that
# is not a buffer is listed and left as it is. The procedure stops the flow
# with an error when a port's slew stays above the SDC's limit.

proc tile_output_drive {move {target_ps 130.0} {limit_ps 150.0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}

  # One buffer per output port
  set ports {}
  set left {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set drivers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr others }
    }
    if {[llength $drivers] != 1 || $others > 0 || [llength [$net getBTerms]] != 1} {
      lappend left [$bterm getName]
      continue
    }
    set inst [[lindex $drivers 0] getInst]
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
      lappend left [$bterm getName]
      continue
    }
    dict set ports [$bterm getName] $inst
  }

  # Place each buffer at its port's pin, inside the core
  set moved 0
  if {$move} {
    dict for {port inst} $ports {
      set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
      set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
    estimate_parasitics -placement
  }

  # Size each buffer for the slew at its pin
  set resized 0
  set worst 0.0
  set worst_port ""
  dict for {port inst} $ports {
    set pin [sta::get_port_pin [get_ports $port]]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set slew [get_property $pin slew_max]
    if {$slew > $target_ps && [regexp {^(BUFx\w+?)_ASAP7_75t_(\w+)$} $master -> size vt]} {
      set stronger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end]
      foreach candidate $stronger {
        replace_cell $name ${candidate}_ASAP7_75t_$vt
        set slew [get_property $pin slew_max]
        if {$slew <= $target_ps} break
      }
      if {[[$inst getMaster] getName] ne $master} { incr resized }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_port $port
    }
  }
  puts [format "output drive: %d ports, %d buffers placed at their pins, %d resized, worst slew %.1f ps at %s" \
    [dict size $ports] $moved $resized $worst $worst_port]
  if {[llength $left] > 0} {
    puts "output drive: left as they are: [join $left { }]"
  }
  if {$worst > $limit_ps} {
    error [format "output drive: %s at %.1f ps, above the SDC's %.0f ps" $worst_port $worst $limit_ps]
  }
}
