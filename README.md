# Shinyanga-SIC

Shinyanga-SIC is a QR-decomposition least-squares self-interference canceller for a sub-band full-duplex radio unit: 16 reference streams by 16 receive ports, 16 subbands. It is an ASAP7 macro at 1.0 GHz in two levels: 16 hardened `sic_tile` (one row of the triangular array each) and the top `sic_top` (AXI4-Lite registers, three AXI4-Stream ports, the swap sequencer and eight 256x128 SRAMs).

Release 1.1 is the signed-off design. Its files stay buildable from commit bf7ac62 (`git checkout bf7ac62`, then `make signoff`). The commits after it carry the cost-down planned as release 1.2, which is not yet released. Its tile, tile run T24, synthesizes with ABC's area script and the xp and x1p cells in an outline re-derived at 60% and 2:3 (81.432 x 122.04 um). Its sign-off with `--record` in the project folder gave **SIGNOFF PASS** (27 checks) with 6,213.1 um2 of cells against 7,330.7 um2 in tile run T17 (-15.2%) and 15.661 mW against 20.845 mW (-24.9%), setup +17.7 ps and hold +6.6 ps (Tile runs, T18 to T24). The top has been rebuilt on it to GDS (top run T27, die 851.472 x 269.19 um against 913.68 x 292.95 um), with the clock tree now balanced at the tree stage (top run T26). Its sign-off with every check but DRC passed 28 checks (setup +6.4 ps, hold +9.6 ps, IR 0.817%, 318.5 mW against 401.2 mW) and flat timing passed (insertion 550.9 ps, skew 58.0 ps SS and 70.7 ps FF), but DRC, scan, the tile pin slew and the clean-checkout run were not run on it. The figures of the table below are release 1.1's.

Both levels are signed off, and this is release 1.1: the design at commit bf7ac62. From a clean checkout of that commit, `make signoff SIGNOFF_FLAGS=--release` built both levels to GDS and gave, by the release bars, **SIGNOFF PASS** for `sic_tile` (28 checks passed) and **SIGNOFF PASS** for `sic_top` (30 checks passed, DRC included), and the project's own checks (flat timing at SS and FF in both modes, scan shift, reset, floorplan rules, SLVT share, slew at the tiles' input pins) all passed; the whole run took 233 min (Runs, Clean checkout and release 1.1). Its tile is tile run T17 and its top top run T25: their final databases and netlists are byte-identical to those built in the project folder, whose sign-off with `--record` gave the figures below. Release 1.1 replaces release 1.0 (c0949bc), which passed both sign-offs too but whose tile outputs, BUFx2 cells sized for 4 fF, left 84 of tile 8's input pins at the far-end turn over the cells' slew limit (up to 401.2 ps against 320 ps at SS), a miss that sign-off does not judge and the project's own check `make tile-pin-slew` found. Since release 1.1 the buffer of every tile output sits at its pin and is sized for the turn's 44 fF. Commits after bf7ac62 change only records and documents.

![Routed top: the top region with its eight SRAMs at the west edge, tiles 0 to 7 in the north row and 8 to 15 (mirrored) in the south row, routing layers M2 to M7](doc/images/sic_top_routed.png)

The picture is the routed top of top run T25, drawn from its final GDS with the tiles merged in by `flow/gds_picture.py`, the script of `make pictures-routed`. The routed tile is in `doc/images/sic_tile_routed.png`, and the placed views in `doc/images/sic_top_placed.png` and `doc/images/sic_tile_placed.png`.

## Targets and measured results

SRAM timing rests on the kit's typical-only model, so every top figure that depends on the SRAMs is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS (27 checks passed) in the project folder; by the release bars, 28 passed | tile run T17; `--release` in the clean-checkout release run at bf7ac62 |
| sign-off, top | SIGNOFF PASS | by the release bars, SIGNOFF PASS (30 checks passed, DRC included) | top run T25, `--release` in the clean-checkout release run at bf7ac62 |
| setup at SS, hold at SS and FF, tile | not negative | +13.3 ps setup, +12.1 ps hold (FF) | tile run T17 |
| setup and hold, top, both modes, three corners | not negative | setup +6.2 ps (SS), hold +10.1 ps (FF) | top run T25 |
| flat hops, tile to tile and the far-end turn | not negative | worst hold +51.7 ps at FF (tile 11 to 12); turn 7 to 8 setup +380.4 ps, hold +118.8 ps at FF | flat timing of top run T25 |
| flat hops, top to tile 0 and tile 15 to top | not negative | top to tile 0: setup +426.1 ps, hold +6.6 ps at FF; tile 15 to top: setup +594.6 ps, hold +61.8 ps at FF | flat timing of top run T25 |
| clock insertion, SS, late derate, flat | at most 595 ps | 573.9 ps | flat timing of top run T25 |
| clock skew over the array, flat, no derate | at most 100 ps | 76.6 ps at SS, 95.8 ps at FF | flat timing of top run T25 |
| tile clock skew, clock slew at the flops | 50 ps, 60 ps at TT | 36.0 ps, 54.3 ps | tile run T17 |
| slew, capacitance, fanout | Liberty and SDC limits | tile met, its outputs at most 150 ps into 44 fF by its SDC; top met at its standard-cell pins (worst slew 0.2996 ns at SS); tiles' input pins in the routed top, which sign-off does not judge: 0 of 3,280 over 320 ps at SS, worst 309.0 ps (`make tile-pin-slew`) | tile run T17, top run T25 |
| static IR drop | at most 1.0% per level | tile 0.43%; top 0.82% VDD, 0.84% VSS | tile run T17, top run T25 |
| power on the workload | none | tile 20.8 mW; top 401.2 mW (with 20.8 mW per tile and 4 mW per SRAM) | tile run T17, top run T25 |
| DRC, LVS, routing | clean | tile pass; top pass: LVS, router 0 violations, DRC 0 judged markers on 552 of 2,760 windows, and 0 again on a second draw of 552 (`--seed 3`) | tile run T17, top run T25 (release run at bf7ac62, DRC 60 min on eight jobs; the second draw in the project folder, 67 min on six jobs) |
| SLVT share | at most 25% per level | tile 10.3%, top 10.5% | `make vt-share` on the final databases of tile run T17 and top run T25 |
| tile outline and utilization | 2:3, 60% | 89.208 x 133.92 um, fixed at 59.9% of the synthesis of tile run T9; now 61.1% after synthesis, 62% placed, 63.0% routed | tile run T17 |
| die area | tile 12,000 um2, top 269,000 um2 | 11,947 um2, 267,663 um2 (913.68 x 292.95 um) | tile run T17, top run T25 |
| routing layers | tile M1-M6, top to M7, M8-M9 power | as limited | both runs |
| throughput | 32 cycles a snapshot, 128 a change | 32, 99 (104 with a change on every snapshot) | bench, workload and changes runs |
| coverage | 90% lines and branches | tile 93.3% and 93.3%, top 97.4% and 97.6% | tile run T17, top run T25 |
| mutants | 26 of 30, 14 of 20 in control | tile 28 and 18, top 26 and 18 | tile run T17, top run T25 |
| scan shift simulation | every chain, flop by flop | 8 chains pass at both levels (tile 721 or 722 flops, top 12,371 or 12,387 with the top's flops behind tile 15) | `make scan-sim` on the routed databases (`SCAN_TILE_DB`, `SCAN_TOP_DB` and `SCAN_TOP_TILE_DB` at `6_final.odb`) of tile run T17 and top run T25, and on the placed ones in the release run |
| reset simulation | no unknown control output | pass | `make reset-sim` |
| global placement of the top | converges, repeats | converges at 0.0998; two runs byte-identical | top runs T13 and T14 |

The figures come from the commit that carries this README, unless a row names another. Tile run T17 and top run T25 were built from the design, constraints and flow of bf7ac62, the release commit. The cell count is 54,008 per tile and 31,021 in the top after synthesis at 10 micro-rotations, about 895,000 in all, more than twice the plan's 382,000; the section Cells and area of the specification gives the breakdown. RTL is frozen at 2e474ef (see the run table in `runs/`).

## Known gaps

- The tile of release 1.2 (tile run T24) is signed off alone. The top on it (top run T27) passed every sign-off check but DRC, which was not run, and flat timing passed, but scan, the tile pin slew and the clean-checkout run were not run either. Release 1.2 is therefore not signed off.
- Sign-off gives M8 and M9, which have no resistance in the kit, M7's 0.401 ohm a square and feeds the mesh over its M9 pins, so the top's 0.82% (`VDD`) and 0.84% (`VSS`) include the drop along M8. `make mesh-drop` bounds the mesh's own drop at 0.35% and 0.36% and finds that the top's 1.0% share holds while M8 stays under about 0.578 ohm a square (top run T25, document Drop along the top's supply mesh).
- Sign-off counts every tile at tile 0's activity, so the top's 401.2 mW (top run T25) has all 16 tiles as busy as tile 0. With each tile's own activity, `make tile-power` estimates 12.3 mW (tile 15) to 20.8 mW (tile 0) per tile of tile run T17 and about 333 mW for the macro (document Power by tile).
- `signoff/pending` is empty: sign-off lists no open item at either level.
- Sign-off judges slew at standard-cell pins only: the tile's Liberty gives its input pins no limit. The project's own check `make tile-pin-slew` holds every tile input pin of the routed top to the cells' 320 ps at SS and passes on top run T25 (worst 309.0 ps, at tile 0's `ring_in_data[27]`, driven by the top's east-channel inverters, 11 ps under the limit). Release 1.0 failed it (84 of tile 8's pins at the far-end turn, up to 401.2 ps): its tile outputs left through BUFx2 cells sized for 4 fF. Since tile run T17 each output's buffer sits at its pin and is sized for the turn's 44 fF and 150 ps at the pin (Tile runs, T16 and T17).
- The tile's utilization is 61.1% after synthesis in an outline fixed at 59.9% of tile run T9's synthesis; the output buffers and their SDC load raised it. The outline was not regrown, since that moves every tile in the top's floorplan; the die-area goal (12,000 um2) holds.
- The top's ECO sizes drivers against a slew limit 5% under the cells' (304 ps), because sign-off's extraction read one rerouted net 0.9% above the ECO's (top run T23).
- The top's views and figures rest on the SRAM's typical-only model, so SRAM paths, power and IR drop are estimates.
- Sign-off's DRC judges a sample of the top's windows: on top run T25 two draws of 552 of the 2,760 windows each (the release run of bf7ac62, and `--seed 3` on the same GDS in the project folder, 67 min on six jobs) found no judged marker, as two draws did on T24. Windows in neither draw are not checked.
- The mutant checks pass with survivors that the tests do not reach from the ports (listed in the runs' notes); no proof that they are unreachable was made.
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
| `make tile-pin-slew` | slew at every tile input pin of the routed top at SS against the cells' 320 ps, which sign-off does not judge (passes on top run T25, worst 309.0 ps; failed on release 1.0: 84 pins at the far-end turn) |
| `make scan-sim` | scan shift simulation through every chain of the stitched netlists |
| `make pictures`, `make pictures-routed` | the layout pictures in `doc/images/` |
| `make model` | the Murphi models of the state swap (needs the Debian package rumur; outside CI) |
| `make reset-sim` | the four-state reset simulation of the top in Icarus (also in `make test`) |
| `make model-test` | the reference model's own tests (outside CI) |

Open items stand in `signoff/pending`. The documents are in `doc/` (specification, interface, integration notes, flat timing, scan and design review) and the run records in `runs/`.
