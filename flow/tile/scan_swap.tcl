# Scan flop swap

# Each plain flop becomes the scan flop of the same drive and threshold voltage.
# ASAP7's scan_replace crashes here, so the swap is done on the database: the
# scan twin has the extra pins SE and SI, which dbInst swapMaster refuses.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en_in] getNet]

# Collect the plain flops
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    lappend flops $inst SDF${edge}x${drive}_ASAP7_75t_$vt
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    utl::error FLW 9001 "[$inst getName] ($master) has no scan twin"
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
puts "Scan swap: [expr {[llength $flops] / 2}] flops replaced by scan flops"
