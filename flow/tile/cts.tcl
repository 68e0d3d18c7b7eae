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
