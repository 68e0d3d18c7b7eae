include = "signoff/sic_top.limits.toml"
design = "designs/sic_top.json"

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
lef = "build/flow/sic_tile/views/sic_tile.lef"
gds = "build/flow/sic_tile/results/asap7/sic_tile/base/6_final.gds"
lib = { slow = "build/flow/sic_tile/views/sic_tile_ss.lib", typical = "build/flow/sic_tile/views/sic_tile_tt.lib", fast = "build/flow/sic_tile/views/sic_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
