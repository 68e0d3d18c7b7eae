# West-edge pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Group the ports by interface, north to south
# The groups face the logic that serves them: the stream collectors, the registers and the residual unit
# stand at the region's west strip. The clock enters at the southwest corner, at the height of the trunk in
# the south margin.
set groups {
  reference {^s_ref_}
  receive   {^s_rx_}
  registers {^(axil_clk|s_axil_)}
  residual  {^m_res_}
  test      {^(scan_|rst_n$|axil_rst_n$)}
}
set members {}
set clock_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk"} {
    lappend clock_pins $name
    continue
  }
  set found ""
  foreach {group pattern} $groups {
    if {[regexp $pattern $name]} {
      set found $group
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 720 "port $name belongs to no pin group"
  }
  dict lappend members $found $name
}
if {[llength $clock_pins] != 1} {
  utl::error FLW 721 "expected one clk port"
}

# Share the west edge above the south margin in proportion to each group's pin count
set top [expr {$die_top - 3.0}]
set bottom [expr {$::env(TOP_SOUTH_ROW_Y) + 2.0}]
set gap 2.0
set count 0
foreach {group pattern} $groups { incr count [llength [dict get $members $group]] }
set per_pin [expr {($top - $bottom - 4 * $gap) / $count}]
set y $top
foreach {group pattern} $groups {
  set names [dict get $members $group]
  set low [expr {$y - [llength $names] * $per_pin}]
  set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" $low $y]
  puts [format "pins %-9s %3d on the west edge, %.1f to %.1f um" $group [llength $names] $low $y]
  set y [expr {$low - $gap}]
}

# Put the clock at the southwest corner, on the trunk's height
set trunk [expr {$::env(TOP_SOUTH_ROW_Y) / 2.0}]
set_io_pin_constraint -pin_names $clock_pins -region [format "left:%.3f-%.3f" [expr {$trunk - 0.5}] [expr {$trunk + 0.5}]]
puts [format "pins clock       1 on the west edge at %.1f um" $trunk]
