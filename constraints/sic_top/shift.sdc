# Top constraints, scan shift mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Main clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
# In shift mode both clocks run at 100 MHz from the same generator, in phase, and are timed as synchronous.
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
set_clock_uncertainty -setup 30 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has only a typical view, so its own arcs take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Interfaces
# The functional ports keep their budgets, so that every path stays constrained while the chains shift.

# Reference stream
set clk_outside [at_mean_arrival clk]
set reference_inputs [get_ports {s_ref_tdata[*] s_ref_tuser[*] s_ref_tlast s_ref_tvalid}]
set_input_delay {*}$clk_outside -max 500 $reference_inputs
set_input_delay {*}$clk_outside -min 0 $reference_inputs
set_output_delay {*}$clk_outside -max 500 [get_ports s_ref_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_ref_tready]

# Receive stream
set receive_inputs [get_ports {s_rx_tdata[*] s_rx_tuser[*] s_rx_tlast s_rx_tvalid}]
set_input_delay {*}$clk_outside -max 400 $receive_inputs
set_input_delay {*}$clk_outside -min 0 $receive_inputs
set_output_delay {*}$clk_outside -max 400 [get_ports s_rx_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_rx_tready]

# Residual stream
set residual_outputs [get_ports {m_res_tdata[*] m_res_tuser[*] m_res_tlast m_res_tvalid}]
set_output_delay {*}$clk_outside -max 450 $residual_outputs
set_output_delay {*}$clk_outside -min 0 $residual_outputs
set_input_delay {*}$clk_outside -max 450 [get_ports m_res_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_res_tready]

# Register interface
set axil_outside [at_mean_arrival axil_clk]
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil_outside -max 800 $register_inputs
set_input_delay {*}$axil_outside -min 0 $register_inputs
set_output_delay {*}$axil_outside -max 800 $register_outputs
set_output_delay {*}$axil_outside -min 0 $register_outputs

# Scan ports
# The tester gets 40% of the shift period on each side. Scan enable is timed as data, as in the tile's
# shift constraints, from its pin through the tiles' feedthroughs to every SE pin and clock gate. Left
# free, it also lets the clock gates pass their clocks to the registers behind them.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_outside -max 4000 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 4000 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs

# Scan enable switch
# scan_en changes only between loading and capture, and the tester then runs no clock edge for four shift
# periods (integration notes, section Scan; the scan shift simulation checks its own clock against this).
# Its path crosses the 16 tiles' feedthroughs in series, which takes about 24 ns at SS, so it is timed over
# four periods. The hold check stays at the launch edge.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# Resets
# Each reset is asynchronous and enters a two-stage synchronizer. The bound of the functional period of its
# clock keeps the wire short, and the synchronizer, not a hold check, handles the arrival against the clock.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock axil_clk [get_ports axil_rst_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
