# Shinyanga-SIC

Shinyanga-SIC is a QR-decomposition least-squares self-interference canceller for a sub-band full-duplex radio unit: 16 reference streams by 16 receive ports, 16 subbands. It is an ASAP7 macro at 1.0 GHz in two levels: 16 hardened `sic_tile` (one row of the triangular array each) and the top `sic_top` (AXI4-Lite registers, three AXI4-Stream ports, the swap sequencer and eight 256x128 SRAMs).

The tile is signed off: `signoff run signoff/sic_tile.toml` gave SIGNOFF PASS at commit 0d733d6 (tile run T14). The top is routed to GDS with its designed clock tree and an ECO stage, and the flat timing of both levels passes at SS and FF in both modes (hops, insertion and skew). The top still misses sign-off's slew limit on its scan enable nets and its IR-drop limit, and two netlist comparisons and DRC stand open, so the block as a whole is **not signed off**.

![Routed top: the top region with its eight SRAMs at the west edge, tiles 0 to 7 in the north row and 8 to 15 (mirrored) in the south row, routing layers M2 to M7](doc/images/sic_top_routed.png)

The picture is the routed top of top run T18 (`make pictures-routed`, drawn from its final GDS with the tiles merged in). The routed tile is in `doc/images/sic_tile_routed.png`, and the placed views in `doc/images/sic_top_placed.png` and `doc/images/sic_tile_placed.png`.

## Targets and measured results

SRAM timing rests on the kit's typical-only model, so every top figure that depends on the SRAMs is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS (26 checks passed) | tile run T14 at 0d733d6 |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 23 passed, electrical failed, equiv, rtl and ir open, drc and mutants not in this run | top run T18 |
| setup at SS, hold at SS and FF, tile | not negative | +14.0 ps setup, +9.5 ps hold (FF) | tile run T14 |
| setup and hold, top, both modes, three corners | not negative | setup +6.6 ps (SS), hold +8.5 ps (FF) | top run T18 |
| flat hops, tile to tile and the far-end turn | not negative | worst hold +67.4 ps at FF (tile 11 to 12); turn 7 to 8 setup +298.8 ps, hold +144.8 ps at FF | flat timing of top run T18 |
| flat hops, top to tile 0 and tile 15 to top | not negative | top to tile 0: setup +433.9 ps, hold +6.2 ps at FF; tile 15 to top: setup +607.0 ps, hold +56.6 ps at FF | flat timing of top run T18 |
| clock insertion, SS, late derate, flat | at most 595 ps | 573.9 ps | flat timing of top run T18 |
| clock skew over the array, flat, no derate | at most 100 ps | 79.5 ps at SS, 92.1 ps at FF | flat timing of top run T18 |
| tile clock skew, clock slew at the flops | 50 ps, 60 ps at TT | 39.5 ps, 54.9 ps | tile run T14 |
| slew, capacitance, fanout | Liberty and SDC limits | tile met; top 73 slew pins over at SS (worst 0.439 ns, scan enable) | tile run T14, top run T18 |
| static IR drop | at most 1.0% per level | tile 0.38%; top 1.22% VDD, 1.18% VSS (missed) | tile run T14, top run T18 |
| power on the workload | none | tile 20.6 mW; top 397.3 mW (with 20.6 mW per tile and 4 mW per SRAM) | tile run T14, top run T18 |
| DRC, LVS, routing | clean | tile pass; top LVS pass, router 0 violations, DRC not finished | tile run T14, top run T18 |
| SLVT share | at most 25% per level | tile 10.2%, top 10.5% | `make vt-share` on both final databases |
| tile outline and utilization | 2:3, 60% | 89.208 x 133.92 um, 60.0% placed, 63.1% routed | tile run T14 |
| die area | tile 12,000 um2, top 269,000 um2 | 11,947 um2, 267,663 um2 (913.68 x 292.95 um) | tile run T14, top run T13 |
| routing layers | tile M1-M6, top to M7, M8-M9 power | as limited | both runs |
| throughput | 32 cycles a snapshot, 128 a change | 32, 99 (104 with a change on every snapshot) | bench, workload and changes runs |
| coverage | 90% lines and branches | tile 93.3% and 93.3%, top 97.4% and 97.6% | tile run T14, top sign-off at d634365 |
| mutants | 26 of 30, 14 of 20 in control | tile 28 and 18, top 26 and 18 | tile run T14, CI dry run at f684778 (same RTL) |
| scan shift simulation | every chain, flop by flop | 8 chains pass at both levels (tile 721 or 722 flops, top 12,371 or 12,387) | `make scan-sim` on the routed databases of tile run T14 and top run T16 |
| reset simulation | no unknown control output | pass | `make reset-sim` |
| global placement of the top | converges, repeats | converges at 0.0998; two runs byte-identical | top runs T13 and T14 |

The figures come from the commit that carries this README, unless a row names another. The cell count is 54,008 per tile and 31,021 in the top after synthesis at 10 micro-rotations, about 895,000 in all, more than twice the plan's 382,000; the section Cells and area of the specification gives the breakdown. RTL is frozen at 2e474ef (see the run table in `runs/`).

## Known gaps

- The top is not signed off. Its open rows stand in `signoff/pending`: the static IR drop in the top region's east strip (a grid change), the equivalence of tile 0's scan inputs and the RTL match of registers that synthesis merged (both need the scan stitching or the [[retimed]] list changed), and DRC, which did not finish on the top's GDS.
- The top's views and figures rest on the SRAM's typical-only model, so SRAM paths, power and IR drop are estimates.
- The mutant checks pass with survivors that no test reaches from the ports as far as the bench's author could find (listed in the runs' notes).
- The top's own clock tree was balanced on placement estimates, which put its registers 100 ps late against the extraction; the ECO stage corrects that on the routed database (see Top runs, T17 and T18).
- Release 1.0 is not made: `signoff run --release` from a clean checkout has not been run.

## Use

You need the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD and its `sta`, Verilator, Icarus Verilog and KLayout's Python module (`$PYTHON_EXE`).

| command | what it does |
|---|---|
| `make test` | the landing checks: sign-off lock, design, bench and mutants at both levels, the tile and swap sequencer unit benches, the tile flow through global placement with its checks, the top's synthesis, the early sign-off runs and the reset simulation (CI runs this) |
| `make signoff` | both levels from a clean checkout to GDS, ECOs included, sign-off of the tile and then the top, and the project's own checks: flat timing, scan shift simulation, reset simulation and floorplan rules; `build/signoff/summary.txt` lists each verdict |
| `make views` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF, SDC per mode, `manifest.txt`) |
| `make tile-place`, `make top-place` | each level through placement, with the flow checks |
| `make tile-final`, `make top-final` | each level through clock tree, routing, ECO (tile) and GDS |
| `make flat-timing` | flat timing of the routed top with all 16 tiles, per hop, with insertion and skew |
| `make scan-sim` | scan shift simulation through every chain of the stitched netlists |
| `make pictures`, `make pictures-routed` | the layout pictures in `doc/images/` |
| `make model` | the Murphi models of the state swap (needs the Debian package rumur; outside CI) |
| `make reset-sim` | the four-state reset simulation of the top in Icarus (also in `make test`) |
| `make model-test` | the reference model's own tests (outside CI) |

Open items stand in `signoff/pending`. The documents are in `doc/` (specification, interface, integration notes, flat timing, scan and design review) and the run records in `runs/`.
