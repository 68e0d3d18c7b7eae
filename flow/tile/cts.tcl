# Timing repair after the clock tree

# Rename the scan port buffers and their nets
# Their names hold bus brackets mid-name (scan_in[0]_buffer). Sign-off timing
# of run T11 found every net on these buffers partly unannotated from its own
# SPEF, where the brackets are written unescaped.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^scan_(in|out)\[\d+\]_buffer$} [$inst getName]]} {
    $inst rename [regsub {\[(\d+)\]} [$inst getName] {_\1}]
  }
}
foreach net [$block getNets] {
  if {[regexp {^scan_(in|out)\[\d+\]_buffered$} [$net getName]]} {
    $net rename [regsub {\[(\d+)\]} [$net getName] {_\1}]
  }
}

# Read the constraints again now that the tree exists, so that the port
# delays count from the mean register arrival. SDC_FILE is unset in this
# stage, so the flow passes the path as TILE_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement

# Repair hold in shift mode
# The functional constraints hold scan_en_in at 0, which leaves the chains'
# flop-to-flop paths untimed, so their hold is repaired under the shift
# constraints with the case analysis removed.
unset_case_analysis [get_ports scan_en_in]
read_sdc $::env(TILE_SHIFT_SDC_FILE)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Buffer the scan enable
# Repair under the functional case analysis skips the scan enable's nets. In
# tile run T22 one of them kept 86 loads, and after routing its clock gates'
# SE pins saw 336 ps (limit 320 ps). Each of its nets with more than 32 loads
# is split here into groups of at most 24 by location. A repair_design pass
# with the enable free did the same but also split every other net above 32
# loads, and setup fell to -52 ps (tile run T23, stopped).
set scan_enable_nets [list [[$block findBTerm scan_en_in] getNet]]
set scan_enable_buffers 0
for {set index 0} {$index < [llength $scan_enable_nets]} {incr index} {
  set net [lindex $scan_enable_nets $index]
  set sinks [net_sinks $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend scan_enable_nets [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $sinks] > 32} {
    incr scan_enable_buffers [llength [buffer_groups $net $sinks 24 BUFx4_ASAP7_75t_L scan_enable]]
  }
}
puts "cts: $scan_enable_buffers buffers on [llength $scan_enable_nets] scan enable nets"
detailed_placement
check_placement -verbose

# Return to the functional constraints
read_sdc $::env(TILE_SDC_FILE)
estimate_parasitics -placement

# Size the output buffers again
# Repair after the tree may have moved their loads or placed new cells on
# their nets; the buffers stay where placement put them.
source $::env(TILE_FLOW_DIR)/output_drive.tcl
tile_output_drive 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the supply pins of the tree and repair buffers
global_connect

# Report the stage
source $::env(TILE_FLOW_DIR)/stage_report.tcl
tile_stage_summary cts
