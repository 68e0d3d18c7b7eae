# Scan chain stitching

# Eight chains run from scan_in[c] on the west edge to scan_out[c] on the east
# edge. The flops are split by height into eight bands of equal count, one per
# chain, and each band is walked in an odd number of strips, west to east,
# back, and east again. SDFH has only QN, so every flop inverts the shifted
# data. The chain order follows the placement, and the scan flush reads it
# from the netlist.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set strip_height [expr {round(2.4 * $dbu)}]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc signal_pins {net direction} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq $direction} { lappend pins $iterm }
  }
  return $pins
}

# Place a new port buffer at the core edge beside its port
proc place_beside {inst bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Port buffers are the cell that the flow's port buffering uses
proc new_buffer {name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# Core side of an input port: the output net of its port buffer. Ports that
# drove nothing or sat under case analysis when the flow buffered the ports
# get their buffer here.
proc input_side {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [signal_pins $net INPUT]
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[lindex $loads 0] getInst] findITerm Y]
  }
  set buffer [new_buffer "${name}_buffer"]
  set inside [odb::dbNet_create $block "${name}_buffered"]
  foreach load $loads { $load connect $inside }
  foreach other [$net getBTerms] {
    if {$other ne $bterm} { $other connect $inside }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inside
  place_beside $buffer $bterm
  return [$buffer findITerm Y]
}

# Core side of an output port: the input pin of its port buffer, taken off
# whatever drove it (a tie cell for scan outputs)
proc output_side {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set drivers [signal_pins $net OUTPUT]
  if {[llength $drivers] == 1 && [llength [signal_pins $net INPUT]] == 0 && [is_buffer [[lindex $drivers 0] getInst]]} {
    set input [[[lindex $drivers 0] getInst] findITerm A]
    $input disconnect
    return $input
  }
  $bterm disconnect
  set outside [odb::dbNet_create $block "${name}_port"]
  $bterm connect $outside
  set buffer [new_buffer "${name}_buffer"]
  [$buffer findITerm Y] connect $outside
  place_beside $buffer $bterm
  return [$buffer findITerm A]
}

# Collect the scan flops at their global placement
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 9011 "only $count scan flops for $chains chains"
}

# Stitch each band
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set band_height [expr {[lindex $band end 2] - [lindex $band 0 2]}]
  set strips [expr {max(1, $band_height / $strip_height / 2 * 2 + 1)}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $band [expr {$strip * [llength $band] / $strips}] [expr {($strip + 1) * [llength $band] / $strips - 1}]]
    set part [lsort -integer -index 1 $part]
    if {$strip % 2} { set part [lreverse $part] }
    lappend order {*}$part
  }

  set source [[input_side "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set source [$output getNet]
  }
  [output_side "scan_out\[$chain\]"] connect $source
  puts "Scan chain $chain: [llength $order] flops in $strips strips"
}

# Buffer the scan enable feedthrough
set scan_enable [[input_side scan_en_in] getNet]
[output_side scan_en_out] connect $scan_enable

# Remove the tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [signal_pins $net INPUT]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    break
  }
}
