# Tile constraints, scan shift mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Boundary
set tile_inputs [get_ports {chain_in_* ring_in_* scan_in[*] scan_en_in tile_id[*]}]
set tile_outputs [get_ports {chain_out_* ring_out_* scan_out[*] scan_en_out}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $tile_inputs
# Every output may drive the far-end turn, the longest hop: tile 7's outputs
# reach tile 8's inputs over 144 um of top wire, 44.2 fF with the pins (top
# run T24). The wire's resistance adds about 140 ps of slew at the far end,
# which a lumped load does not show (T24: 401 ps there behind a BUFx2 whose
# table gives 258 ps at the pin), so each output is held to 150 ps at its pin
# and the far end stays under the cells' 320 ps.
set_load 44 $tile_outputs
set_max_transition 150 $tile_outputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hop budget from the mean register clock arrival
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 570 $tile_inputs
set_input_delay {*}$outside -min -10 $tile_inputs
set_output_delay {*}$outside -max 570 $tile_outputs
set_output_delay {*}$outside -min -40 $tile_outputs
