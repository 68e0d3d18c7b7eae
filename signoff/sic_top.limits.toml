kind = "block"
kit = "asap7"
cells = 28000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_ref_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_rx_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_res_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0

[[goal]]
figure = "bench_snapshot_cycles"
max = 32

[[goal]]
figure = "bench_subband_change_cycles"
max = 128

# Outline from the tile at 60% utilization, 10 um channels and the 110 um top region
# (913.68 x 292.95 um in top run T12)
[[goal]]
figure = "die_area_um2"
max = 269000
