Top runs
========

The top ``sic_top`` is built with OpenROAD-flow-scripts on ASAP7, with the 16
tiles as hardened macros and the eight ``fakeram_256x128`` SRAMs from the
platform. ``make top-place`` takes it through the tile abstract, synthesis,
floorplan (macros, rows and taps, power grid, pin regions) and global
placement, and runs the flow checks after the floorplan and after placement.
Outputs go to ``build/flow/sic_top/``, four threads per run. Each stage
reruns only when the content of its inputs changes
(``build/flow/sic_top/*.sha``). Timing at placement uses the functional
constraints, placement parasitics, ideal clocks, 5% OCV and 30 ps of setup
uncertainty; setup binds at the slow corner. Every figure rests on tile
abstracts written from the tile's placed database before its clock tree, so
all of them are estimates.

Floorplan as run
----------------

The outline is derived from the tile's LEF by ``flow/top/outline.py``:

==========================  =================  ==================
quantity                    planned tile       tile of T3
==========================  =================  ==================
tile outline                63.288 x 95.04     78.84 x 118.26
tile pitch (10 um channel)  73.248             88.800
first tile column           120.0              120.0
south and north row (y)     10.032, 115.056    10.032, 138.288
die                         706.320 x 215.190  830.736 x 261.630
core (0.54 um inset)        705.780 x 214.650  830.196 x 261.090
==========================  =================  ==================

The width is the 110 um top region, eight tiles each behind a 10 um channel
and a 10 um east margin; the height is a 10 um south margin, two tile rows
with a 10 um centre channel and a 5 um north margin. Tiles sit on the 48 nm
M4 and M5 pitch and ``place_macro`` puts the mirrored row on track. The SRAM
columns stand in back-to-back pairs (R0, MY) with three logic strips of
14.148 um of rows between a 2 um halo on each side. The channels between
tiles, the east margin and the north margin over the tiles are placement
blockages without rows. West-edge pin regions, north to south (T3): reference
217.1-258.6 um, receive 173.6-215.1, registers with ``axil_clk`` 75.9-171.6,
residual 32.4-73.9, scan and resets 12.0-30.4, ``clk`` at 5.0 um.

The grid has M1/M2 rails, M5 straps (0.12 um, 5.4 um pitch) and M6 straps
(0.288 um, 5.4 um) in the region, M7 straps (0.544 um, 10.8 um) over the
whole die dropping onto the region's M6 and the tiles' M6 strap pins, and M8
and M9 meshes (1.6 um, 21.6 um) with the supply pins on M9. M6-M7 vias use a
cut pitch of 0.34 x 0.08 um and M8-M9 vias 0.114 um.

Runs
----

======  ========================  ==============  ======  =======  ======  ========  =====  ==============
run     input                     stage           WNS ps  TNS ps   hold    overflow  DRC    cell area um2
======  ========================  ==============  ======  =======  ======  ========  =====  ==============
T1      RTL at 3a5092a            synthesis       n/a     n/a      n/a     n/a       n/a    n/a
T2      RTL at 3a5092a            floorplan check n/a     n/a      n/a     n/a       n/a    n/a
T3      RTL, tile 63.288 x 95.04  3_3_place_gp    +3.6    0        n/a     n/a       n/a    3,066
T4      RTL, tile 78.84 x 118.26  3_3_place_gp    -83.1   -1,183.9 n/a     n/a       n/a    3,160
T5      RTL at 7b2e915            3_3_place_gp    +75.3   0        n/a     0.0996    n/a    3,083
T6      RTL at 11ecf71            3_3_place_gp    -102.6  -633.8   n/a     n/a       n/a    3,281
======  ========================  ==============  ======  =======  ======  ========  =====  ==============

Hold is not judged before the clock tree. Overflow is the global placer's
final density overflow. DRC needs routing and is not run. The RTL of T1 to
T4 was being filled in by its owners between runs, so their cell counts
differ (17,260 cells in T2, 22,383 in T3).

T5 in detail (``reports/.../top_checks_place.txt``)::

  cells: 22553 of the top's own (3082.8 um2, 5.4% SLVT), 4785 taps and end caps, 64 east of the region
  region: 3080.0 um2 of cells on 30632.5 um2 of rows, utilization 10.1%
  timing: setup WNS 75.3 ps, TNS 0.0 ps at placement (target WNS above -50 ps: met)

The 64 cells east of the region are the tie cells of the 16 ``tile_id``
straps. Worst path per group at the slow corner: ``clk`` 75.3 ps
(``u_residual.select_q[5]`` to ``u_residual.partial_q[1][23]``),
``axil_clk`` 116.8 ps (``u_registers.u_framing_errors`` count), reset bound
959.4 ps. Stage times: synthesis 1 min 30 s, floorplan 1 min 55 s, global
placement 7 min 20 s, each check about 1 min.

Hops held free of buffers
-------------------------

The first global placements ran on an early netlist with the planned macro
connections and a tile stand-in. Timing-driven placement stopped in its
repair step::

  [CRITICAL RSZ-2008] buffering pin g_tile\[9\].u_tile/scan_en_out: wire step options empty

The repair tried to buffer a net from one tile to the next across a channel
that holds no rows. Every hop runs flop to flop with nothing in the channel,
so ``flow/top/macros.tcl`` now marks each net whose pins are all on tiles as
don't-touch (3,000 nets: 200 per hop, far-end turn included), and placement
completed.

Scan ports in functional mode
-----------------------------

T2, first with tile views from the tile's floorplan, stopped at the floorplan
check with eight unconstrained endpoints at ``scan_out``: that tile abstract
had no scan arcs yet. With views from the placed tile, and a false path from
``scan_in`` in the functional SDC, the endpoints became
``g_tile[0].u_tile/scan_in[*]``, because an endpoint whose only path is false
counts as unconstrained. The functional SDC now times the scan ports against
``clk`` from the mean register arrival with no outside delay and no
exception; the shift SDC gives them 4 ns each way. T3 passed the check.

Tile RTL left out of the top's synthesis
----------------------------------------

T1 stopped in synthesis::

  ERROR: Module `sic_tile' referenced in module `sic_top' in cell `g_tile[15].u_tile' does not have a parameter named 'WRITE'.

The front end carries the tile's local parameters onto the black-box
instances, which the Liberty cell lacks. ``flow/top/top_files.py`` now hands
synthesis only the files reached from ``sic_top`` without entering
``sic_tile``.

Tile outline and residual path
------------------------------

The tile's trial synthesis fixed its outline at 78.84 x 118.26 um instead of
the planned 63 x 95 um (tile runs, T3). The top follows from its LEF: the die
grew from 706.3 x 215.2 to 830.7 x 261.6 um. T4 then missed the placement
target by 33 ps: the worst path was the residual unit's product,
``u_residual.g_value[9]`` to ``u_residual.partial_i[1][21]``, 28 cells and
1,037 ps. Its owner split the multiply over three stages (4cde6c1), and T5
met the target with 75.3 ps. T6 (24,460 cells) missed it again on the same
stage, ``u_residual.g_value[11]`` to ``u_residual.partial_q[2][22]``, by
52.6 ps: each bit of ``g_value`` drives about 30 partial-product gates
through two placement buffers (110 ps and 147 ps of slew) before any timing
repair. The stage swings by about 180 ps between runs, so it needs copies of
the ``g_value`` register or a shorter stage, not luck in placement.

Checks seen failing
-------------------

Each check of ``make top-place`` was run once on a bad input, in its own
work folder under ``build/flow/sic_top/bad/``:

============================  =============================================  =================================================================
bad input                     how                                            result
============================  =============================================  =================================================================
SDC names a missing port      ``s_ref_tlast`` misspelled ``s_ref_tlst``      ``FAIL constraints: 1_synth: [WARNING STA-0366] port 's_ref_tlst' not found.``, and one unconstrained endpoint; ``top-floorplan`` exits 2
SDC names a missing bus       ``s_ref_tuser[*]`` misspelled                  synthesis stops reading the SDC (``Error: 1_2_yosys.sdc, 42 stoi``); ``top-floorplan`` exits 2
unconstrained endpoint        residual output delays removed                 ``FAIL endpoints: 42 unconstrained endpoints``; exits 2
illegal macro (flow)          ``TOP_CHANNEL=-10``                            ``[ERROR MPL-0041] Couldn't place g_tile\[1\].u_tile. Found overlap with other macros``; exits 2
illegal macro (check)         tile 3 turned to MX in the floorplan database  ``FAIL macros: g_tile\[3\].u_tile is placed MX``, overlap with tile 12, pins off the M4 tracks, and both grids open; exits 2
unconnected supply            tiles' M6-M7 connection removed from the grid  ``[ERROR PSM-0069] Check connectivity failed on VDD.`` in the grid step; exits 2
============================  =============================================  =================================================================

A ``TOP_REGION_WIDTH`` of 60 um was tried first as an illegal macro and
passed: the netlist has no SRAMs yet, so nothing overlapped.

Early sign-off
--------------

``signoff run signoff/sic_top.toml --early`` on T5's placed database passed
lock, placement (taps), constrained and exceptions, and failed ``sdc``::

  fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)
  fail driver/func: axil_clk, axil_rst_n, clk and 151 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
  fail load/func: m_res_tdata[0], m_res_tdata[10], m_res_tdata[11] and 88 more: no [[timing.port]] gives load_ff (the SDC has 4)
  fail input_delay/shift: ... no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS) ...

The limits give port budgets for the four interfaces in functional mode
only. The sign-off configuration still needs ``[[timing.port]]`` entries for
the driver (``BUFx4_ASAP7_75t_L``) and load (4 fF) of every port, the scan
ports in both modes (0 ns in functional mode, 4 ns in shift mode) and the
interfaces in shift mode; the SDCs hold those values. The tile's Liberty
named in the configuration did not exist yet, so paths through the tiles
were not judged there.

Open and unchecked
------------------

- The top RTL instantiates none of the eight SRAMs yet; the floorplan warns
  (FLW-0705) and leaves their places free, so the strips' row area and the
  SRAM grid connections (M4-M5) are untested with SRAMs in place.
- Placement found routing congestion in its estimate (GPL-0041, total
  overflow 33.0, 53% of the tiles); global routing will tell whether the
  channels and the far-end turn hold the hops.
- Every run reads the RTL and the tile database as they stood, while their
  owners were still changing them; T5 and T6 differ only in RTL commits landed between them.
- The tile abstract comes from the tile's placed database with ideal
  clocks, so it carries no insertion delay, and its clock pin shows the
  whole unbuffered clock load (456 fF).
- The top's flops are not yet swapped to scan flops or stitched.
- Hold, clock tree, routing, DRC and IR drop are not run. The designed clock
  tree exists as a plan only (``make top-clock-plan``).
- The via cut pitches follow the platform notes and have not been checked
  against the DRC deck on this layout.
