# Shinyanga-SIC

Shinyanga-SIC is a QR-decomposition least-squares self-interference canceller for a sub-band full-duplex radio: 16 reference streams by 16 receive ports, 16 subbands. It is built as an ASAP7 macro at 1.0 GHz in two levels, 16 hardened `sic_tile` (one row of the triangular array each) and the top `sic_top` (AXI4-Lite registers, three AXI4-Stream ports, the swap sequencer and eight 256x128 SRAMs). The block is **not signed off**: the trial netlist is placed at both levels, and the bench does not pass yet because the swap sequencer is unfinished.

No layout picture is committed yet. The image step did not produce a picture of the placed tile before this landing.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| main clock at SS, tile, placement | WNS within 50 ps | -23.4 ps, TNS -300 ps | tile flow at ce384e2, runs/tile_runs.rst |
| main clock at SS, top, placement | WNS within 50 ps | -102.6 ps, TNS -634 ps (estimate, tile abstract before clock tree) | top run T6, runs/top_runs.rst |
| tile utilization | 60% | 59% after placement | tile flow at ce384e2 |
| MICRO_ROTATIONS | 10 to 14, nearest 382,000 cells | 10 (34,174 cells per tile in a quick mapped synthesis) | doc/design_review.rst, C8 |
| snapshot cycles | 32 | not measured (bench fails) | none |
| subband change cycles | 128 | not measured | none |
| insertion delay, skew, IR drop, SLVT share, DRC, LVS | see the specification | not run (no clock tree or routing yet) | none |

## Use

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, Verilator and Icarus Verilog. Only SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the landing checks: sign-off lock, design and bench at both levels, the tile flow through global placement with its checks, and the early sign-off runs (CI runs this) |
| `make tile-place`, `make top-place` | each level through global placement |
| `make model` | the Murphi models of the state swap (needs the Debian package rumur; outside CI) |
| `python3 model/test_model.py` | the reference model's own tests (`make model-test`, outside CI; one is a listed miss in `signoff/pending`) |

Open items stand in `signoff/pending`. The documents are in `doc/` and the run records in `runs/`.
