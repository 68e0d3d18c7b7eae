# Driver sizing on the extracted wires, for the top ECO
#
# eco_size_drivers swaps the driver of every pin over the slew or capacitance
# limit at the slow corner one drive step up within its family and Vt, in up
# to four rounds, with the parasitics that the session has loaded. A driver
# that is a tile, a memory or at its family's strongest allowed drive is
# reported and left. The swap keeps the net, so extracted parasitics stay
# valid, where a new buffer's nets would have none (EST-0027).

proc eco_limit_pins {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -corner slow
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s} $line -> pin]} {
      utl::error FLW 775 "eco: no pin name in the limit report line '$line'"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
proc eco_stronger_cell {master} {
  if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> base drive flavor library]} { return "" }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${base}x*${flavor}_${library}] {
    set name [get_name $cell]
    if {![regexp "^${base}x(\\d+)${flavor}_${library}\$" $name -> other]} continue
    if {$other <= $drive} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {$barred} continue
    if {$best eq "" || $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}
proc eco_size_drivers {} {
  set sized 0
  set left {}
  for {set round 1} {$round <= 4} {incr round} {
    set pins [eco_limit_pins]
    puts "eco: sizing round $round, [llength $pins] pins over the slew or capacitance limit at SS on the extracted wires"
    if {[llength $pins] == 0} break
    set drivers [dict create]
    foreach name $pins {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        utl::error FLW 776 "eco: the limit report names the pin $name, which the design does not have"
      }
      set found 0
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        incr found
      }
      if {!$found && [lsearch -exact $left $name] < 0} { lappend left $name }
    }
    set swapped 0
    foreach name [dict keys $drivers] {
      set master [get_property [get_cells $name] ref_name]
      set stronger [eco_stronger_cell $master]
      if {$stronger eq ""} {
        if {[lsearch -exact $left $name] < 0} { lappend left $name }
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$stronger] 0]
      puts "eco: $name sized from $master to $stronger"
      incr swapped
    }
    incr sized $swapped
    if {$swapped == 0} break
  }
  puts "eco: $sized driver swaps on the extracted wires, [llength [eco_limit_pins]] pins still over at SS, [llength $left] drivers left as they are[expr {[llength $left] ? ":" : ""}] [lrange $left 0 19][expr {[llength $left] > 20 ? " and more" : ""}]"
  return $sized
}
