# Netlist from a placed database

set database $::env(FLAT_DB)
set netlist $::env(FLAT_NETLIST)

read_db $database
puts "flat: read $database"

# Leave out cells without signal pins
# Taps, fill and decaps have no timing view, and sta would make black boxes of them.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "flat: left out [llength $physical] physical-only masters: [lsort $physical]"

write_verilog -remove_cells $physical $netlist
puts "flat: wrote $netlist"
