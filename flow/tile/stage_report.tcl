# Tile stage summary

# Print setup and hold at each corner with the functional constraints, then
# the clock arrivals at the flops. Insertion is the latest arrival at SS with
# the late derate, and skew is the spread at each corner without derate.
proc tile_stage_summary {stage} {
  puts "== $stage summary"
  foreach corner $::env(CORNERS) {
    puts [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
    puts [format "%-6s hold  WNS %8.1f ps  TNS %10.1f ps" $corner \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts [format "insertion, slow, late derate  %6.1f ps" [lindex [clock_arrivals slow] 1]]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach corner $::env(CORNERS) {
    lassign [clock_arrivals $corner] earliest latest
    puts [format "%-6s arrivals %6.1f to %6.1f ps, skew %5.1f ps (no derate)" $corner $earliest $latest [expr {$latest - $earliest}]]
  }

  # Restore the derates of the constraints
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  report_design_area
  puts "== $stage end"
}

# Earliest and latest rising clock arrival at the flops of one corner
proc clock_arrivals {corner} {
  utl::redirectStringBegin
  report_clock_latency -scenes $corner -digits 3
  set text [utl::redirectStringEnd]
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n} $text -> earliest latest]} {
    error "clock_arrivals: no rising latency in the report for $corner"
  }
  return [list $earliest $latest]
}
