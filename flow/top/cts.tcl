# Timing repair after the clock tree

# Read the constraints again now that the tree exists, so that the port
# delays count from the mean register arrival. SDC_FILE is unset in this
# stage, so the flow passes the path as TOP_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Buffer the scan enable
# The functional case analysis makes scan_en a constant, which repair leaves
# alone, and the tree's copies of the clock gates add SE loads after
# placement's repair (73 SE pins over the slew limit at SS in top run T18).
# Repair it here with the case analysis removed and the fanout limit of
# global route's repair, ahead of the timing repair: after it, the fanout
# splits left setup at -119 ps.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins */scan_en_in]
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
read_sdc $::env(TOP_SDC_FILE)

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement

# Repair hold in shift mode
# The functional constraints hold scan_en at 0, which leaves the chains'
# flop-to-flop paths untimed, so their hold is repaired under the shift
# constraints with the case analysis removed.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins */scan_en_in]
read_sdc $::env(TOP_SHIFT_SDC_FILE)
# Repair the scan enable's hold as a one-period path: with its four-period
# setup room, hold repair would lengthen the enable that the tester waits for.
unset_path_exceptions -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Return to the functional constraints
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Connect the supply pins of the tree and repair buffers
global_connect

# Report the stage
source $::env(TOP_FLOW)/stage_report.tcl
top_stage_summary cts
