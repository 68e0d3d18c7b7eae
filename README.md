# Shinyanga-SIC

Shinyanga-SIC is a QR-decomposition least-squares self-interference canceller for a sub-band full-duplex radio unit: 16 reference streams by 16 receive ports, 16 subbands. It is an ASAP7 macro at 1.0 GHz in two levels: 16 hardened `sic_tile` (one row of the triangular array each) and the top `sic_top` (AXI4-Lite registers, three AXI4-Stream ports, the swap sequencer and eight 256x128 SRAMs).

The tile is signed off: `signoff run signoff/sic_tile.toml` gave SIGNOFF PASS at commit 0d733d6 (tile run T14), and again by the release bars (`--release`, 27 checks passed) on a build from a clean checkout that is byte-identical to T14. The top is routed to GDS with its designed clock tree and an ECO stage (top run T20). Its sign-off passes timing in both modes at SS, TT and FF, the IR-drop limit, both netlist comparisons and LVS, and the flat timing of both levels passes at SS and FF (hops, insertion and skew). The top still misses sign-off's slew limit on 11 pins into tile 0, and its clock trunk breaks one DRC rule (M7.W.3), so the block as a whole is **not signed off** and release 1.0 is not made.

![Routed top: the top region with its eight SRAMs at the west edge, tiles 0 to 7 in the north row and 8 to 15 (mirrored) in the south row, routing layers M2 to M7](doc/images/sic_top_routed.png)

The picture is the routed top of top run T20, drawn from its final GDS with the tiles merged in by `flow/gds_picture.py`, the script of `make pictures-routed`. The routed tile is in `doc/images/sic_tile_routed.png`, and the placed views in `doc/images/sic_top_placed.png` and `doc/images/sic_tile_placed.png`.

## Targets and measured results

SRAM timing rests on the kit's typical-only model, so every top figure that depends on the SRAMs is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS (26 checks passed); by the release bars, 27 passed | tile run T14 at 0d733d6; `--release` on a clean-checkout build equal to T14, at c9b9bfa |
| sign-off, top | SIGNOFF PASS | every check but DRC: SIGNOFF PARTIAL, 27 passed, electrical open (11 slew pins); DRC alone: M7.W.3 fails (listed in `signoff/pending`) | top run T20 (`signoff run --record`, and `--only drc`) |
| setup at SS, hold at SS and FF, tile | not negative | +14.0 ps setup, +9.5 ps hold (FF) | tile run T14 |
| setup and hold, top, both modes, three corners | not negative | setup +9.0 ps (SS), hold +10.0 ps (FF) | top run T20 |
| flat hops, tile to tile and the far-end turn | not negative | worst hold +67.1 ps at FF (tile 11 to 12); turn 7 to 8 setup +298.8 ps, hold +145.5 ps at FF | flat timing of top run T20 |
| flat hops, top to tile 0 and tile 15 to top | not negative | top to tile 0: setup +443.9 ps, hold +6.0 ps at FF; tile 15 to top: setup +474.9 ps, hold +60.0 ps at FF | flat timing of top run T20 |
| clock insertion, SS, late derate, flat | at most 595 ps | 578.9 ps | flat timing of top run T20 |
| clock skew over the array, flat, no derate | at most 100 ps | 81.6 ps at SS, 95.5 ps at FF | flat timing of top run T20 |
| tile clock skew, clock slew at the flops | 50 ps, 60 ps at TT | 39.5 ps, 54.9 ps | tile run T14 |
| slew, capacitance, fanout | Liberty and SDC limits | tile met; top 11 slew pins over at SS (worst 0.346 ns, inverters into tile 0), capacitance met | tile run T14, top run T20 |
| static IR drop | at most 1.0% per level | tile 0.38%; top 0.76% VDD, 0.80% VSS | tile run T14, top run T20 |
| power on the workload | none | tile 20.6 mW; top 397.1 mW (with 20.6 mW per tile and 4 mW per SRAM) | tile run T14, top run T20 |
| DRC, LVS, routing | clean | tile pass; top LVS pass, router 0 violations, DRC 4 markers of M7.W.3 on the clock trunk (552 of 2,760 windows judged), every other rule clean | tile run T14, top run T20 (`--only drc`, 44 min on ten jobs) |
| SLVT share | at most 25% per level | tile 10.2%, top 10.3% | `make vt-share` on the final databases of tile run T14 and top run T20 |
| tile outline and utilization | 2:3, 60% | 89.208 x 133.92 um, 60.0% placed, 63.1% routed | tile run T14 |
| die area | tile 12,000 um2, top 269,000 um2 | 11,947 um2, 267,663 um2 (913.68 x 292.95 um) | tile run T14, top run T13 |
| routing layers | tile M1-M6, top to M7, M8-M9 power | as limited | both runs |
| throughput | 32 cycles a snapshot, 128 a change | 32, 99 (104 with a change on every snapshot) | bench, workload and changes runs |
| coverage | 90% lines and branches | tile 93.3% and 93.3%, top 97.4% and 97.6% | tile run T14, top run T20 |
| mutants | 26 of 30, 14 of 20 in control | tile 28 and 18, top 26 and 18 | tile run T14, top run T20 |
| scan shift simulation | every chain, flop by flop | 8 chains pass at both levels (tile 721 or 722 flops, top 12,371 or 12,387 with the top's flops behind tile 15) | `make scan-sim` on tile run T14 and `make scan-sim-top` on top run T20 |
| reset simulation | no unknown control output | pass | `make reset-sim` |
| global placement of the top | converges, repeats | converges at 0.0998; two runs byte-identical | top runs T13 and T14 |

The figures come from the commit that carries this README, unless a row names another. Top run T20 was built from the flow files of 3377448, which differ from this commit's in one comment only. The cell count is 54,008 per tile and 31,021 in the top after synthesis at 10 micro-rotations, about 895,000 in all, more than twice the plan's 382,000; the section Cells and area of the specification gives the breakdown. RTL is frozen at 2e474ef (see the run table in `runs/`).

## Known gaps

- The top is not signed off. Its open rows stand in `signoff/pending`: 11 pins over the slew limit at SS (inverters in the east channel that drive tile 0's `ring_in_data` pins, worst 0.346 ns against 0.32 ns), and the DRC rule M7.W.3 on the clock trunk's M7 stubs in the south margin, whose wide rule has four times the minimum width. A repair of the slew on the extracted wires and a trunk of five times the width were both tried in a build from a clean checkout (top run T21), and its ECO's detailed route then stopped on pins without an access point (DRT-1231), so the flow is back at T20's.
- Release 1.0 is not made. The tile passes by the release bars from a clean checkout; the top's release run was not made, and `make signoff` has not been timed end to end (Runs, Clean checkout and release 1.0).
- The top's views and figures rest on the SRAM's typical-only model, so SRAM paths, power and IR drop are estimates.
- Sign-off's DRC judges a sample of the top's windows (552 of 2,760), and the others are not checked.
- The mutant checks pass with survivors that no test reaches from the ports as far as the bench's author could find (listed in the runs' notes).
- The top's own clock tree is balanced on placement estimates, which put its registers about 100 ps early against the extraction. The ECO stage corrects that on the routed database (Top runs, T17 and T18).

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
