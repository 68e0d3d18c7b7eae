# Top ECO on the routed database

# Sign-off's first run on the routed top found slew on the scan enable pins
# of the copied clock gates (their nets gained the copies after placement's
# repair), hold misses at FF and SS, and one setup endpoint 0.8 ps short, and
# flat timing found the top's registers early against the tiles.
# This round repairs them on the routed database with the extracted
# parasitics in each corner, legalizes only new and resized cells, and
# reroutes only the nets whose pins changed or moved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Keep the flow's list of cells that repair must not use
# Without it the first round buffered the scan enable with HB3xp67 cells,
# whose slew at the copied clock gates reached 0.68 ns.
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints with the tree built and the parasitics in each corner
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_worst_slack -max
report_worst_slack -min

# Keep the state of every instance
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Start an incremental global route without the fill cells
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
global_route -start_incremental

# Upsize the drivers of slew and capacitance misses on the extracted wires
# The later electrical repair runs on placement estimates, which understate
# long routes: 11 inverters in the east channel that drive tile 0's
# ring_in_data pins reached up to 0.346 ns at SS after it (top run T20). A
# stronger driver of the same function keeps the net and so its extracted
# parasitics, where a new buffer would leave a net without them (EST-0027).
# Each round swaps the driver of every pin still over a limit at SS one drive
# step up. The swaps come after the state above is kept and after the
# incremental global route has started, so that the legalization, the
# global route and the detailed route below take the swapped cells in. A
# driver in a tile or a memory, or one at its family's strongest allowed
# drive, is reported and left.
# The sizing keeps 5% of slew margin, a design limit of 304 ps under the
# cells' 320 ps: without it, sign-off's extraction of the rerouted top read
# _35291_/Y, an inverter beside the sized ones, at 0.3227 ns where the ECO's
# extraction had it under the limit (top run T23). The cells' limit is set
# back afterwards.
source $::env(TOP_FLOW)/eco_sizing.tcl
set_max_transition 304 [current_design]
eco_size_drivers
set_max_transition 320 [current_design]

# Bring the top's register trees to the tiles' flip-flops
# The tree script balanced them on placement estimates. On the extracted
# wires of the first routed top the clk registers arrived up to 154 ps before
# the tiles' latest flip-flops at SS (flat timing), because the register
# trees route faster than their estimate. Each tree's root now takes delay
# cells until its registers' mean arrival at SS, without derate, is the tile
# clock pins' mean plus the middle of the tile's insertion from its Liberty.
# The cells go in once the incremental global route has started, so that
# their nets get guides; inserted before it, one net stayed open.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc mean_arrival {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr {[::tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
}
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "sic_tile"} { lappend pins $pin }
  }
  return $pins
}
set tile_pins [lmap tile [get_cells -filter "ref_name == sic_tile" *] { get_pins [get_full_name $tile]/clk }]
set channel [open $::env(TILE_VIEWS)/sic_tile_slow.lib]
set text [read $channel]
close $channel
if {![regexp {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} \
    $text -> earliest latest]} {
  utl::error FLW 770 "no clock tree paths on the clk pin of $::env(TILE_VIEWS)/sic_tile_slow.lib"
}
set target [expr {[mean_arrival $tile_pins] + ($earliest + $latest) / 2.0}]
set delay_cell BUFx2_ASAP7_75t_SL
foreach {clock prefix} {clk clk_top axil_clk axil_top} {
  set root ""
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_root* [$inst getName]]} { set root $inst }
  }
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_delay* [$inst getName]] || [string match ${clock}_delay* [$inst getName]]} { lappend delays $inst }
  }
  if {$root eq "" || [llength $delays] == 0} {
    utl::error FLW 771 "no root or delay cells of the $clock register tree"
  }
  set cell [lindex $delays 0]
  set step [expr {[get_property [get_pins [$cell getName]/Y] arrival_max_rise] - [get_property [get_pins [$cell getName]/A] arrival_max_rise]}]
  set pins [register_clock_pins $clock]
  set mean [mean_arrival $pins]
  set count [expr {max(0, round(($target - $mean) / $step))}]
  set input [$root findITerm A]
  lassign [$input getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin [$input getName]] \
      -location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]] -buffer_name ${clock}_eco_delay -net_name ${clock}_eco_delay_net]
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    set input [$inst findITerm A]
  }
  puts [format "eco: %s registers at %.1f ps mean against %.1f ps, %d delay cells of %.1f ps" $clock $mean $target $count $step]
}
read_sdc $::env(TOP_SDC_FILE)

# Repair hold in both modes, then setup
repair_timing -hold -hold_margin 10 -verbose
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins */scan_en_in]
read_sdc $::env(TOP_SHIFT_SDC_FILE)
# Repair the scan enable's hold as a one-period path: with its four-period
# setup room, hold repair would lengthen the enable that the tester waits for.
unset_path_exceptions -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin 10 -verbose
read_sdc $::env(TOP_SDC_FILE)
repair_timing -setup -setup_margin 5 -verbose

# Repair slew and capacitance with the scan enable free
# Under the functional case analysis the scan enable is a constant, which
# repair_design leaves alone. This comes last and on placement estimates:
# with only the extracted parasitics the resizer took a bare net for each
# new buffer, and the BUFx2 that split the SE fanout reached 0.44 ns at SS
# (top run T18).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins */scan_en_in]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(TOP_SDC_FILE)

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net on a new, resized or moved cell
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $changed new or changed cells, [dict size $nets] nets to route again"

# Save the database for the route
# The route runs in sessions of its own (eco_route.tcl), each from this
# database, so that a route that stops leaves no partial wires behind.
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
