# Constraints for global route

# Read the functional constraints again with the tree built, so that repair
# at global route counts the port delays from the tree's mean register
# arrival.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)

# Repair slew with a margin
# After the flow's repair at global route, extracted slew at SS still reached
# 0.360 ns on a net of fanout 61 (limit 0.32 ns), so that repair keeps 20%
# below the limit.
set ::env(SLEW_MARGIN) 20
