include = "signoff/sic_top.limits.toml"
design = "designs/sic_top.json"

# Both clocks come from the radio unit's clock generator, and axil_clk rises
# with every other clk edge, so paths between them are timed as synchronous
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/flow/sic_top/results/asap7/sic_top/base/1_2_yosys.v"
odb = "build/flow/sic_top/results/asap7/sic_top/base/6_final.odb"
gds = "build/flow/sic_top/results/asap7/sic_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sic_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_top/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "sic_tile"
lef = "build/flow/sic_top/views/sic_tile.lef"
gds = "build/flow/sic_tile/results/asap7/sic_tile/base/6_final.gds"
lib = { slow = "build/flow/sic_top/views/sic_tile_slow.lib", fast = "build/flow/sic_top/views/sic_tile_fast.lib", typical = "build/flow/sic_top/views/sic_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Bench cases beyond the twelve runs that the design's bench may list
# They run the same testbench on vectors from tests/cases/gen_cases.py, and the
# mutants check fails when one of them does not pass with no mutant on.
[[extra_bench]]
top = "sic_top_tb"
files = ["tb/fakeram_256x128.sv", "tb/sic_bench_pkg.sv", "tb/sic_axil_master.sv", "tb/sic_stream_source.sv",
         "tb/sic_residual_monitor.sv", "tb/sic_top_tb.sv"]
plusargs = ["+test=admission", "+test=axil_reset_waiting"]
timescale = "1ns/1ps"

# SRAM address registers renamed by synthesis
[[retimed]]
registers = ["u_sequencer.macro_address[1]", "u_sequencer.macro_address[4]"]
reason = "Synthesis widens the array of eight 8-bit SRAM addresses to two 32-bit words, so the RTL's macro_address[4w+j][b] is macro_address[w][8j+b] in the netlist and still drives SRAM 4w+j. The netlist's macro_address[1][0..7] is therefore the address of SRAM 4, and that of SRAM 1 is macro_address[0][8..15]."

# Scan ports: half a period at speed, 4 ns each way in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Interfaces in shift mode keep their functional budgets
[[timing.port]]
name = "s_ref_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_rx_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_res_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# Drivers and loads of every port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Resets
# Each reset pin is asynchronous and enters a two-flop synchronizer of its own
# clock, so both its assertion and its release take effect on a clock edge.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.stage1"]
reason = "main reset into its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_register_reset.stage1"]
reason = "register reset into its two-flop synchronizer on axil_clk"

# The AXI4-Lite responses are OKAY (0b00) or SLVERR (0b10), so bit 0 of each
# is always 0: the block never returns EXOKAY or DECERR
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "bit 0 of an AXI4-Lite response, 0 for OKAY and SLVERR, the only responses given"
