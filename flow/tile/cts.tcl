# Timing repair after the clock tree

# Read the constraints again now that the tree exists, so that the port
# delays count from the mean register arrival. SDC_FILE is unset in this
# stage, so the flow passes the path as TILE_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supply pins of the tree and repair buffers
global_connect
