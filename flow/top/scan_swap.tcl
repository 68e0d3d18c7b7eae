# Scan flop swap

# Each plain flop becomes the scan flop of the same drive and threshold voltage, with SE on scan_en. The
# swap is done on the database, because dbInst swapMaster refuses a master with the extra pins SE and SI.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the plain flops
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    lappend flops $inst SDF${edge}x${drive}_ASAP7_75t_$vt
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    utl::error FLW 750 "[$inst getName] ($master) has no scan twin"
  }
}

# Replace them, keeping name and nets
foreach {inst twin_name} $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan swap: [expr {[llength $flops] / 2}] flops replaced by scan flops"
