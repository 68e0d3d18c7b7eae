# Scan chain stitching

# Each of the eight chains runs from scan_in[c] into tile 0's scan_in[c], through the tiles, out of tile 15
# and then through a band of the top's scan flops to scan_out[c]. Tile 0's scan inputs thus keep the port
# nets that synthesis gave them. The flops are split by height into eight bands of equal count, and each band
# is walked in strips, east and west in turn. SDFH has only QN, so every flop inverts the shifted data; the
# chain order is read back from the netlist.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set strip_height [expr {round(2.4 * $dbu)}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

# A flop whose D comes from a port, directly or through buffers, is a reset synchronizer's first stage
proc samples_port {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Find tile 15, the tile whose scan output no other tile reads
set last_tile ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sic_tile"} continue
  set reads_tile 0
  foreach iterm [[[$inst findITerm "scan_out\[0\]"] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sic_tile" && [$iterm getInst] ne $inst} { set reads_tile 1 }
  }
  if {!$reads_tile} { lappend last_tile $inst }
}
if {[llength $last_tile] != 1} {
  utl::error FLW 751 "expected one tile whose scan output drives the top, found [llength $last_tile]"
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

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
  utl::error FLW 752 "only $count scan flops for $chains chains"
}

# Stitch each band behind tile 15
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

  # Keep a synchronizer's first stage off the end of the chain; the crossing check wants its only
  # functional load to be the second stage.
  if {[llength $order] > 1 && [samples_port [lindex $order end 0]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  # Move tile 15's output onto a net of its own, and leave the port's net for the chain's end
  set tile_output [$last_tile findITerm "scan_out\[$chain\]"]
  set port_net [$tile_output getNet]
  $tile_output disconnect
  set source [odb::dbNet_create $block "scan_chain${chain}_tile_out"]
  $tile_output connect $source
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set source [$output getNet]
  }

  # Drive the port's net from the last flop through a buffer beside it, since that flop's output may also
  # carry its functional loads
  set last [lindex $order end 0]
  set buffer [odb::dbInst_create $block $buffer_master "scan_chain${chain}_out_buffer"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] top flops in $strips strips behind [$last_tile getName]"
}
