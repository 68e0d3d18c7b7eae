# Shinyanga-SIC

Shinyanga-SIC is a QR-decomposition least-squares self-interference canceller for a sub-band full-duplex radio unit: 16 reference streams by 16 receive ports, 16 subbands. It is built as an ASAP7 macro at 1.0 GHz in two levels, 16 hardened `sic_tile` (one row of the triangular array each) and the top `sic_top` (AXI4-Lite registers, three AXI4-Stream ports, the swap sequencer and eight 256x128 SRAMs). The block is **not signed off**. Both levels are placed at 1.0 GHz, the testbench passes at both levels with its mutant check, and the tile has a clock tree and a global route. Clock tree, routing, GDS and the full sign-off run of the top are not done yet.

![Placed top: eight SRAMs in back-to-back pairs in the top region, tiles 0 to 7 in the north row and 8 to 15 (mirrored) in the south row](doc/images/sic_top_placed.png)

The picture shows the placed top of run T12 (`make pictures`, drawn from the top's placement database). The tiles are abstracts. A picture of the placed tile is in `doc/images/sic_tile_placed.png`.

## Targets and measured results

Every figure of the top rests on tile abstracts written from the tile's placed database before its clock tree, and on the SRAM's typical-only model, so the top's figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, tile, placement | WNS within 50 ps of 0 | +30.5 ps, TNS 0 | tile T9, runs/tile_runs.rst |
| setup at SS, top, placement | WNS within 50 ps of 0 | +55.5 ps, TNS 0 (estimate) | top T12, runs/top_runs.rst |
| setup at SS, tile, after global route | met | +5.6 ps, TNS 0, no routing overflow | tile T11 |
| tile clock insertion at SS with late derate | 190 ps inside the tile | 254.6 ps (missed) | tile T11 |
| tile clock skew | 50 ps | 41.0 ps at SS | tile T11 |
| tile utilization | 60% | 60.1% placed (89.208 x 133.92 um) | tile T9 |
| SLVT share | at most 25% per level | tile 9.8% | tile T9 |
| MICRO_ROTATIONS, cells | 10 to 14, nearest 382,000 cells | 10; 54,008 cells per tile and 31,021 in the top, 895,149 in all | tile T9, top T12 |
| snapshot cycles | 32 | 32 | bench, workload run (`signoff run signoff/sic_top.toml --only bench`) |
| subband change cycles | 128 | 99 (104 with a change on every snapshot) | bench, workload and changes runs |
| mutants | 26 of 30, 14 of 20 in control | top 26 and 18, tile 28 and 18 | `signoff run ... --only mutants` at both levels |
| hold, insertion and skew of the top, IR drop, DRC, LVS | see the specification | not run (no clock tree or routing in the top) | none |

The cell count is more than twice the plan's 382,000 at the lowest accepted micro-rotation count, and the section Cells and area of the specification gives the breakdown. The top's global placement still ends by falling back to an earlier iteration at a density overflow of about 0.19 (runs/top_runs.rst, T12).

## Use

You need the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout's Python module.

| command | what it does |
|---|---|
| `make test` | the landing checks: sign-off lock, design, bench and mutants at both levels, the tile and swap sequencer unit benches, the tile flow through global placement with its checks, the top's synthesis and the early sign-off runs (CI runs this) |
| `make tile-place`, `make top-place` | each level through placement, with the flow checks |
| `make tile-cts`, `make tile-grt`, `make tile-route` | the tile's clock tree, global route and detailed route after placement |
| `make pictures` | the layout pictures in `doc/images/` |
| `make model` | the Murphi models of the state swap (needs the Debian package rumur; outside CI) |
| `make reset-sim` | the four-state reset simulation of the top in Icarus, which checks that every control output is 0 or 1 after reset (also in `make test`) |
| `make model-test` | the reference model's own tests (outside CI; one is a listed miss in `signoff/pending`) |

Open items stand in `signoff/pending`. The documents are in `doc/` (specification, interface, integration notes and design review) and the run records in `runs/`.
