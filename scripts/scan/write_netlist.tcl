# Netlist for the scan shift simulation

# Read the database
foreach name {SCAN_DB SCAN_NETLIST SCAN_PINS} {
  if {![info exists ::env($name)]} {
    puts "SCAN NETLIST FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(SCAN_DB)]} {
  puts "SCAN NETLIST FAIL: no database $::env(SCAN_DB)"
  exit 1
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
puts "read [$block getName] from $::env(SCAN_DB): [llength [$block getInsts]] instances"

# Leave out the cells without signal pins (taps, fill and decaps)
set physical 0
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
puts "left out $physical cells without signal pins"

# Write the structural netlist
write_verilog $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST)"

# List the signal pin directions of every master in use, for the chain trace
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set out [open $::env(SCAN_PINS) w]
foreach name [lsort [dict keys $masters]] {
  foreach mterm [[dict get $masters $name] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    puts $out "$name [$mterm getName] [$mterm getIoType]"
  }
}
close $out
puts "wrote pin directions of [dict size $masters] masters to $::env(SCAN_PINS)"
