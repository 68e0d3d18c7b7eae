# Shinyanga-SIC

Shinyanga-SIC is a QR-decomposition least-squares self-interference canceller for a sub-band full-duplex radio unit: 16 reference streams by 16 receive ports, 16 subbands. It is built as an ASAP7 macro at 1.0 GHz in two levels, 16 hardened `sic_tile` (one row of the triangular array each) and the top `sic_top` (AXI4-Lite registers, three AXI4-Stream ports, the swap sequencer and eight 256x128 SRAMs). The block is **not signed off**. Both levels are placed at 1.0 GHz, the testbench passes at both levels with its mutant check, and the tile is routed with its clock tree, though it still misses its insertion budget and a slew limit. Clock tree, routing, GDS and the full sign-off run of the top are not done yet.

![Placed top: eight SRAMs in back-to-back pairs in the top region, tiles 0 to 7 in the north row and 8 to 15 (mirrored) in the south row](doc/images/sic_top_placed.png)

The picture shows the placed top of run T12 (`make pictures`, drawn from the top's placement database). The tiles are abstracts. A picture of the placed tile is in `doc/images/sic_tile_placed.png`.

## Targets and measured results

Every figure of the top rests on tile abstracts written from the tile's placed database before its clock tree, and on the SRAM's typical-only model, so the top's figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, tile, placement | WNS within 50 ps of 0 | +30.5 ps, TNS 0 | tile run T9 |
| setup at SS, top, placement | WNS within 50 ps of 0 | +55.5 ps, TNS 0 (estimate) | top run T12 |
| setup at SS and hold at FF, routed tile | met | setup +14.0 ps, TNS 0, hold +9.5 ps (sign-off's extraction) | tile run T13 |
| routing of the tile | no overflow, no violation | global route 0 overflow, detailed route 0 violations | tile run T13 |
| tile clock insertion at SS with late derate | 190 ps inside the tile | 212.4 ps (missed) | tile run T13 |
| tile clock skew | 50 ps | 49.6 ps at SS, 32.0 ps at FF | tile run T13 |
| tile utilization | 60% | 60.1% placed (89.208 x 133.92 um) | tile run T9 |
| SLVT share | at most 25% per level | tile 9.8% | tile run T9 |
| MICRO_ROTATIONS, cells | 10 to 14, nearest 382,000 cells | 10; 54,008 cells per tile and 31,021 in the top, 895,149 in all | tile run T9, top run T12 |
| snapshot cycles | 32 | 32 | bench, workload run (`signoff run signoff/sic_top.toml --only bench`) |
| subband change cycles | 128 | 99 (104 with a change on every snapshot) | bench, workload and changes runs |
| mutants | 26 of 30, 14 of 20 in control | top 26 and 18, tile 28 and 18 | `signoff run ... --only mutants` at both levels |
| slew at the routed tile | sign-off's electrical limits | 12 pins at 0.3221 ns against 0.32 ns at SS (missed) | tile run T13, `signoff run --only timing` |
| hold, insertion and skew of the top, IR drop, DRC, LVS | see the specification | not run (no clock tree or routing in the top) | none |

The cell count is more than twice the plan's 382,000 at the lowest accepted micro-rotation count, and the section Cells and area of the specification gives the breakdown. The top's global placement still ends by falling back to an earlier iteration at a density overflow of about 0.19 (top run T12). The run table and the run records are in `runs/`.

## Known gaps

- The mutant check passes at both levels with survivors that no test reaches from the ports as far as the bench's author could find: the negative rounding branch of the stored diagonal (never negative), state slots below a tile's own diagonal, the residual unit's start flag, the full flag of the admitted-snapshot queue (never full), a slot write that is overwritten in the next cycle, the subband copy in the back-rotation and the Q half of the g beat.
- The reference model's test of the gain-shift learning floor fails (listed in `signoff/pending`): leakage a little below the stated floor is still partly learned.
- The interface gives bounds, not exact cycles, for the first TREADY after a main reset, for the fall of STATUS bit 2, and for the number of snapshots discarded in a 200-cycle residual gap.
- Top global placement diverges and falls back to an earlier iteration (top run T12), and placement on four threads does not repeat exactly (T9 and T12 differ by 32 ps on equal inputs).
- The routed tile misses its insertion budget (212.4 ps against 190 ps) and sign-off's slew limit on 12 pins, and its skew at SS (49.6 ps) is 0.4 ps inside the budget.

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
