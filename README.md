# Shinyanga-SIC

Shinyanga-SIC is a QR-decomposition least-squares self-interference canceller for a sub-band full-duplex radio unit: 16 reference streams by 16 receive ports, 16 subbands. It is an ASAP7 macro at 1.0 GHz in two levels: 16 hardened `sic_tile` (one row of the triangular array each) and the top `sic_top` (AXI4-Lite registers, three AXI4-Stream ports, the swap sequencer and eight 256x128 SRAMs).

Both levels are signed off at this commit. A `make signoff` in a clean clone with an empty build folder rebuilt the tile of tile run T25 and the top of top run T30 byte for byte and gave **SIGNOFF PASS** at both levels (tile 28 checks, top 30 checks, DRC included). The project's own checks (flat timing at SS and FF in both modes, scan shift, reset, floorplan rules, SLVT share, slew at the tiles' input pins, mesh drop and power by tile) all passed in the same run (Runs, Clean checkout of the mended design).

This design is release 1.2 with three defects of the top's RTL mended and its scan enable timed in shift mode:

- the clear mark, k and G are taken at one admission edge, so a change of G never reaches a snapshot without its clear;
- the stream ports open at edge 22 after the last release of `rst_n` for any reset length and start state, counted from the top's own release;
- the register reset marks every subband whose G it returns to 0, as a write that changes G does.

Release 1.2 (commit 40a70d4, tile run T24 and top run T27) and release 1.1 (commit bf7ac62) stay buildable from their commits (`git checkout 40a70d4`, then `make signoff`). No ECO script or patch of release 1.2 became unused: the ECO stages are part of both flows and ran in T25 and T30.

![Routed top: the top region with its eight SRAMs at the west edge, tiles 0 to 7 in the north row and 8 to 15 (mirrored) in the south row, routing layers M2 to M7](doc/images/sic_top_routed.png)

The picture is the routed top of top run T30, drawn from its final GDS with the tiles merged in by `flow/gds_picture.py`, the script of `make pictures-routed`. The routed tile of tile run T25 is in `doc/images/sic_tile_routed.png`, and the placed views in `doc/images/sic_top_placed.png` and `doc/images/sic_tile_placed.png`.

## Release 1.2 against release 1.1

| figure | release 1.1 | release 1.2 | change |
|---|---|---|---|
| tile cell area after routing | 7,330.7 um2 | 6,213.1 um2 | -15.2% |
| tile power on the workload (TT) | 20.845 mW | 15.661 mW | -24.9% |
| tile outline | 89.208 x 133.92 um (11,947 um2) | 81.432 x 122.04 um (9,938 um2) | -16.8% |
| tile setup at SS, hold at FF | +13.3 ps, +12.1 ps | +17.7 ps, +6.6 ps | |
| tile insertion at SS with late derate, tile alone | 208.8 ps | 205.5 ps | -3.3 ps |
| top die | 913.68 x 292.95 um (267,663 um2) | 851.472 x 269.19 um (229,208 um2) | -14.4% |
| macro power on the workload (TT, every tile at tile 0's activity) | 401.2 mW | 318.5 mW | -20.6% |
| macro power with each tile's own activity (`make tile-power`, estimate) | about 333 mW | about 269 mW | -19% |
| top setup at SS, hold at FF | +6.2 ps, +10.1 ps | +6.4 ps, +9.6 ps | |
| clock insertion, SS, late derate, flat | 573.9 ps | 550.9 ps | -23.0 ps |
| clock skew over the array, flat | 76.6 ps SS, 95.8 ps FF | 58.0 ps SS, 70.7 ps FF | |
| top wire length | 427,653 um | 405,306 um | -5.2% |
| cells after synthesis, tile and macro | 54,008 and 895,149 | 58,397 and 965,152 | +8.1%, +7.8% |

Release 1.1 is tile run T17 and top run T25, release 1.2 tile run T24 and top run T27. Every figure is sign-off's, from the project folder's runs with `--record`, except the flat ones (`make flat-timing`), the power with each tile's own activity (document Power by tile) and the tile's insertion, which an OpenSTA session read on each routed tile with its flow's SPEF, one corner loaded (on T24 the flow's SPEF gives the same arrivals as sign-off's extraction; specification, Tile clock tree). The design at this commit (tile run T25, top run T30) has release 1.2's tile figures and the top figures in the table below.

## Targets and measured results

SRAM timing rests on the kit's typical-only model, so every top figure that depends on the SRAMs is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS (28 checks passed) | tile run T25, in the clean-checkout `make signoff` at 21dbf57 and in the project folder at 1414ae7 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS (30 checks passed) | top run T30, in the clean-checkout `make signoff` at 21dbf57 and in the project folder at 9ee09ed; figures recorded at d6ac9f6 |
| area, tile | at least 10% under 7,330.7 um2 | 6,213.1 um2 (-15.2%) | tile run T25 |
| power, tile | at least 10% under 20.845 mW | 15.661 mW (-24.9%) | tile run T25 |
| setup at SS, hold at SS and FF, tile | not negative | +17.7 ps setup, +6.6 ps hold (FF) | tile run T25 |
| setup and hold, top, both modes, three corners | not negative | setup +12.7 ps (SS, functional), hold +6.2 ps (FF, shift mode, `scan_en` to an SE pin; +10.7 ps in functional mode) | top run T30 |
| flat hops, tile to tile and the far-end turn | not negative | worst hold +57.2 ps at FF (tile 11 to 12); turn 7 to 8 setup +419.2 ps, hold +108.1 ps at FF | flat timing of top run T30 |
| flat hops, top to tile 0 and tile 15 to top | not negative | top to tile 0: setup +452.9 ps, hold +30.8 ps at FF; tile 15 to top: setup +610.2 ps, hold +63.7 ps at SS | flat timing of top run T30 |
| clock insertion, SS, late derate, flat | at most 595 ps | 553.6 ps | flat timing of top run T30 |
| clock skew over the array, flat, no derate | at most 100 ps | 61.7 ps at SS, 68.4 ps at FF | flat timing of top run T30 |
| tile clock skew, clock slew at the flops | 50 ps, 60 ps at TT | 37.3 ps, 55.7 ps | tile run T25 |
| slew, capacitance, fanout | Liberty and SDC limits | tile met, its outputs at most 121.1 ps (limit 150 ps) into 44 fF by its SDC; top met at its standard-cell pins (worst slew 0.3006 ns at SS); tiles' input pins in the routed top, which sign-off does not judge: 0 of 3,280 over 320 ps at SS, worst 304.5 ps (`make tile-pin-slew`) | tile run T25, top run T30 |
| static IR drop | at most 1.0% per level | tile 0.61% VDD, 0.81% VSS; top 0.55% VDD, 0.84% VSS | tile run T25, top run T30 |
| power on the workload | none | tile 15.7 mW; top 318.1 mW (with 15.7 mW per tile and 4 mW per SRAM) | tile run T25, top run T30 |
| DRC, LVS, routing | clean | tile pass; top pass: LVS, router 0 violations, DRC 0 judged markers on 465 of 2,322 windows | tile run T25, top run T30 |
| SLVT share | at most 25% per level | tile 0.9%, top 7.9% | `make vt-share` on the final databases of tile run T25 and top run T30 |
| tile outline and utilization | 2:3, 60% | 81.432 x 122.04 um, fixed at 59.8% of the synthesis of tile run T21; 59.9% after synthesis, 64.4% routed | tile runs T21 and T25 |
| die area | tile 12,000 um2, top 269,000 um2 | 9,938 um2, 229,208 um2 (851.472 x 269.19 um) | tile run T25, top run T30 |
| routing layers | tile M1-M6, top to M7, M8-M9 power | as limited | both runs |
| throughput | 32 cycles a snapshot, 128 a change | 32, 99 (104 with a change on every snapshot) | bench, workload and changes runs |
| coverage | 90% lines and branches | tile 93.3% and 93.3%, top 97.4% and 97.6% | tile run T25, top run T30 |
| mutants | 26 of 30, 14 of 20 in control | tile 28 and 18, top 26 and 18 | tile run T25, top run T30 |
| scan shift simulation | every chain, flop by flop | 8 chains pass at both levels (tile 721 or 722 flops, top 12,378 or 12,395 with the top's flops behind tile 15), with no clock edge within four shift periods of a `scan_en` change | `make scan-sim` on the placed and the routed databases of tile run T25 and top run T30 |
| reset simulation | no unknown control output | pass on the RTL and on the synthesized netlists of the top and the tile, with a reset asserted again one cycle after a release and a stale reset bit ahead of the reset wave (TREADY at edge 22 after the last release) | `make check-reset` (`reset-sim` and `reset-netlist-sim`), netlists of top run T30 and tile run T25 |
| global placement of the top | converges, repeats | converges at 0.0998; two runs byte-identical | top runs T13 and T14 |

The figures come from the commit that carries this README, unless a row names another. Tile run T25 was built from an empty build folder with the tile's design, constraints and flow of release 1.2, unchanged since, and every figure that its sign-off records equals tile run T24's. Top run T30 was built on it from the RTL of 88ab4d4 and the constraints and flow of 1414ae7, and signed off at d6ac9f6, whose shift constraints add only the four-period timing of `scan_en`, and again in one run of every check at 9ee09ed. The flow's shift-mode hold repairs drop that exception (8eec8c6). A `make signoff` in a clean clone, started at 9ee09ed with an empty build folder and brought to 21dbf57 before its first sign-off step (the commit between adds the reset simulation's netlist mode and changes documents), rebuilt the tile's final database as T25's byte for byte (`6_final.odb` MD5 `591c2ec0`) and the top's as T30's (`e0db83b4`, netlist `53e9246c`) in 117 min, then signed off both levels and passed every project check in 127 min more. The commits after 21dbf57 change documents only. The cell count is 58,397 per tile and 30,876 in the top after synthesis at 10 micro-rotations, about 965,000 in all, more than twice the plan's 382,000; the section Cells and area of the specification gives the breakdown. The RTL last changed at 88ab4d4 (see the run records in `runs/`).

## Known gaps

- `scan_en` crosses the 16 tiles' feedthroughs in series, and each tile drives its `scan_en_out` from the far end of its own SE buffer chain, 28 buffers from `scan_en_in` (1.45 ns a tile in its view), so the enable settles 26.1 ns after its pin at SS (flat timing of top run T30). Timed at one shift period it missed setup by 20.0 ns. The shift constraints therefore time it over four shift periods, and the integration notes (section Scan) require the tester to run no clock edge for 40 ns after a change; the scan shift simulation checks its own clock against that gap. Timing it within one period needs the tile to drive `scan_en_out` from its input, which means a new tile and top layout.
- The two bench cases that test the admission edge (`admission`) and a pair waiting across a register reset (`axil_reset_waiting`) run as an extra bench of the top's sign-off configuration, because the design's bench is limited to 12 runs. The mutants and coverage checks run them on the RTL, so `make test` fails if either fails, but sign-off's gate-level simulation does not run them, and they do not count at a `--release` run. Run by hand with the benches that sign-off's gate-level simulation of top run T30 had compiled (its `.cmd` lines with the case's plusargs), both passed on the synthesized and on the final netlist, from three random starts and from all ones. No check repeats that on a later netlist.
- The top's worst hold slack is +6.2 ps, in shift mode at FF on `scan_en` to an SE pin of the residual unit with the tester's minimum input delay of 0 (top run T30); in functional mode it is +10.7 ps.
- Sign-off gives M8 and M9, which have no resistance in the kit, M7's 0.401 ohm a square and feeds the mesh over its M9 pins, so the top's 0.55% (`VDD`) and 0.84% (`VSS`) include the drop along M8. `make mesh-drop` bounds the mesh's own drop at 0.35% and 0.36% and finds that the top's 1.0% share holds (top run T30, document Drop along the top's supply mesh).
- Sign-off counts every tile at tile 0's activity, so the top's 318.1 mW (top run T30) has all 16 tiles as busy as tile 0. `make tile-power` estimates each tile's power from its own activity (document Power by tile).
- The top region keeps its 110 um, in which its rows are 26% full at placement. The SRAM columns and the 10 um strips that face their pins allow 98 um (1.4% less die), but a trial at that width (top run T29) missed setup at sign-off by 21.4 ps after routing, on the paths from `m_res_tready` to the residual buffer's output stage, so the width was not narrowed (Top runs, T28 and T29).
- The tile's hold margin is +6.6 ps at FF (tile runs T24 and T25, against +12.1 ps in T17). The worst path runs from `tile_id[3]`, which the top ties, so it never toggles in the macro; the next is +9.0 ps, a scan hop that flat timing of top run T30 reads at +9.0 ps in tile 6.
- The top's ECO prints no timing after its last `repair_design`, so its log can end on a figure that the database no longer has: in top run T27 it read -31.1 ps where sign-off read +16.4 ps (Top runs, T27). In top run T30 its last figure, +12.6 ps, is sign-off's +12.7 ps within 0.1 ps.
- `signoff/pending` is empty: sign-off lists no open item at either level.
- Sign-off judges slew at standard-cell pins only: the tile's Liberty gives its input pins no limit, and its setup and hold arcs do not depend on the input slew. The project's own check `make tile-pin-slew` holds every tile input pin of the routed top to the cells' 320 ps at SS and passes on top run T30 (worst 304.5 ps, at tile 0's `ring_in_data[15]`, driven by the top). Release 1.0 failed it (84 of tile 8's pins at the far-end turn, up to 401.2 ps).
- The tile's insertion is 205.5 ps at SS with the late derate against its budget of 190 ps (tile run T24); the array's insertion, 553.6 ps against the limit of 595 ps, holds (flat timing of top run T30; specification, Tile clock tree).
- The top's ECO sizes drivers against a slew limit 5% under the cells' (304 ps), because sign-off's extraction read one rerouted net 0.9% above the ECO's (top run T23).
- The top's views and figures rest on the SRAM's typical-only model, so SRAM paths, power and IR drop are estimates.
- Sign-off's DRC judges a sample of the top's windows. On top run T30 two draws of 465 of the 2,322 windows each, the default and `--seed 2`, found no judged marker. The two draws counted 250,069 and 256,703 markers of the rules that stock blocks break too, so they covered different windows, but how far they overlap was not worked out, and windows outside both draws are not checked.
- The reset simulation's netlist mode runs the synthesized netlists. On the final netlists of top run T30 and tile run T25 it was run by hand, without the stale case, and every control output was known but `scan_out`, which comes from data registers without a reset (integration notes, Resets).
- The specification's figures for the trial synthesis at 12 micro-rotations (about 31,400 cells and 4,240 um2 a tile; sections Tile outline and Cells and area) name no run, because that run's record was not kept.
- The mutant checks pass with survivors that the tests do not reach from the ports (listed in the runs' notes); no proof that they are unreachable was made.

## Use

You need the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD and its `sta`, Verilator, Icarus Verilog and KLayout's Python module (`$PYTHON_EXE`).

| command | what it does |
|---|---|
| `make test` | the landing checks: sign-off lock, design, bench and mutants at both levels, the tile and swap sequencer unit benches, the tile flow through global placement with its checks, the top's synthesis, the early sign-off runs and the reset simulation of the RTL and of the synthesized netlists (CI runs this) |
| `make signoff` | both levels from a clean checkout to GDS, ECOs included, sign-off of the tile and then the top, and the project's own checks: flat timing, scan shift simulation, reset simulation, floorplan rules, SLVT share, tile pin slew, mesh drop and power by tile; `build/signoff/summary.txt` lists each verdict |
| `make views` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF, SDC per mode, `manifest.txt`) |
| `make tile-place`, `make top-place` | each level through placement, with the flow checks |
| `make tile-final`, `make top-final` | each level through clock tree, routing, ECO and GDS |
| `make flat-timing` | flat timing of the routed top with all 16 tiles, per hop, with insertion and skew |
| `make tile-pin-slew` | slew at every tile input pin of the routed top at SS against the cells' 320 ps, which sign-off does not judge (passes on top run T30, worst 304.5 ps; failed on release 1.0: 84 pins at the far-end turn) |
| `make scan-sim` | scan shift simulation through every chain of the stitched netlists |
| `make mesh-drop` | bounds the drop along the top's M8-M9 mesh at a stated M8 resistance (document Drop along the top's supply mesh) |
| `make tile-power` | each tile's power from its own activity in the workload, scaled to sign-off's tile figure (document Power by tile) |
| `make tile-breakdown` | the routed tile's area and power by unit, by cell and drive, and by power group |
| `make pictures`, `make pictures-routed` | the layout pictures in `doc/images/` |
| `make model` | the Murphi models of the state swap (needs the Debian package rumur; outside CI) |
| `make reset-sim` | the four-state reset simulation of the top in Icarus (also in `make test`) |
| `make reset-netlist-sim` | the same cases on the synthesized netlists of the top and its 16 tiles, with the kit's cell models (also in `make test`; about 5 minutes and 10 GB of memory) |
| `make model-test` | the reference model's own tests (outside CI) |

Open items stand in `signoff/pending`. The documents are in `doc/` (specification, interface, integration notes, flat timing, scan, power by tile, drop along the supply mesh and design review) and the run records in `runs/`.
