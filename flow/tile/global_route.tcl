# Constraints for global route

# Read the functional constraints with the tree built, since the flow's copy
# from the clock tree stage is written without the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
