# Supply check

# Connect the supply pins of cells added since the grid was built
global_connect

# Every supply pin must sit on a net of its own kind
set block [ord::get_db_block]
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
  utl::error FLW 730 "[llength $loose] supply pins are not on a supply net, first [lrange $loose 0 4]"
}
puts "supply check: every supply pin is on its net"

# Each supply must reach every macro and row from its pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
puts "supply check: VDD and VSS grids are connected"
