include = "signoff/sic_tile.limits.toml"
design = "designs/sic_tile.json"

[files]
synth = "build/flow/sic_tile/results/asap7/sic_tile/base/1_2_yosys.v"
odb = "build/flow/sic_tile/results/asap7/sic_tile/base/6_final.odb"
gds = "build/flow/sic_tile/results/asap7/sic_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sic_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_tile/shift.sdc"]

[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Hop budget, counted from the mean register arrival: 570 ps each way, -10 ps
# input minimum (neighbour clock mismatch) and -40 ps output minimum (launch
# delay held at the fast corner)
[[timing.port]]
name = "*"
input_ns = [-0.01, 0.57]
output_ns = [-0.04, 0.57]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
against = "mean"

# Every output may drive the far-end turn from tile 7 to tile 8, the longest
# hop (44.2 fF with the pins, top run T24); the SDC loads each output with it
[[timing.port]]
name = "*_out*"
load_ff = 44
