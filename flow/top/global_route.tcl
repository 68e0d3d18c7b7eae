# Constraints and clock routing for global route

# Read the functional constraints again with the tree built, so that repair
# at global route counts the port delays from the tree's mean register
# arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# Route every clock net on M5 to M7, above the top's logic and at the tile
# clock pins' layer
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7

# Give the trunk, the spines, the riser and the taps four times the width on
# M6, five times on M7 and twice the spacing. The extraction rules know one
# width a layer, so the rule lowers these nets' capacitance but not their
# resistance, and the clock tree's estimate takes the extracted figures.
# M7 takes an odd multiple because the deck's M7.W.3 forbids an even integer
# multiple of the minimum width on horizontal M7: at four times, the trunk's
# horizontal M7 stubs in the south margin gave four markers (top runs T18
# and T20). M6 keeps four times, which no rule of the deck marked.
# M5 keeps the default rule: at twice the width, the wires' landings on the
# buffer pins broke the rectangle-only rule of M5 in 213 places that the
# detailed router could not mend (top run T16).
create_ndr -name clock_trunk -width {M6 *4 M7 *5} -spacing {M6:M7 *2}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clk_(trunk|riser|north|south|tap|repeater)} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock routing: $trunk_nets trunk and spine nets on the wide rule"

# Repair slew with a margin and a fanout limit, as in the tile
set ::env(SLEW_MARGIN) 20
set_max_fanout 32 [current_design]
