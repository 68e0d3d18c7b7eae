# Top stage summary

# Print setup and hold at each corner with the functional constraints, then
# the clock arrivals at the tile clock pins and at the top's own registers:
# the latest at the slow corner and the earliest at the fast one. The tiles'
# flip-flops arrive later than their pins by the tile's insertion.
proc top_stage_summary {stage} {
  puts "== $stage summary"
  foreach corner $::env(CORNERS) {
    puts [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
    puts [format "%-6s hold  WNS %8.1f ps  TNS %10.1f ps" $corner \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set tile_pins {}
  set sram_pins {}
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    switch [get_property [get_cells -of_objects $pin] ref_name] {
      sic_tile { lappend tile_pins $pin }
      fakeram_256x128 { lappend sram_pins $pin }
      default { lappend register_pins $pin }
    }
  }
  foreach {name pins} [list "tile clock pins" $tile_pins "top registers" $register_pins "SRAM clock pins" $sram_pins] {
    foreach {label property} {slow arrival_max_rise fast arrival_min_rise} {
      set arrivals [lmap pin $pins { get_property $pin $property }]
      puts [format "%-6s %-16s %5d: %6.1f to %6.1f ps, mean %6.1f (no derate)" $label $name [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[::tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]]
    }
  }

  # Restore the derates of the constraints
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  report_design_area
  puts "== $stage end"
}
