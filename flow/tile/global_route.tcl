# Constraints for global route

# Read the functional constraints again with the tree built, so that repair
# at global route counts the port delays from the tree's mean register
# arrival.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)

# Repair slew with a margin and a fanout limit
# After the flow's repair at global route, extracted slew at SS still reached
# 0.367 ns on a placement buffer's net of fanout 60 (limit 0.32 ns), with
# 6.7 kohm of routed wire in its tree. That repair keeps 20% below the limit
# and splits every net above 32 loads.
set ::env(SLEW_MARGIN) 20
set_max_fanout 32 [current_design]
