Flat timing
===========

The sign-off of the top times every tile by its Liberty view, so the hops
between tiles, including the far-end turn from tile 7 to tile 8, rest on the
clock arrivals that those views carry. Flat timing reads both levels at
once: the top's routed netlist with its SPEF, and the tile's routed netlist
with its SPEF read once for each of the 16 instances. One OpenSTA session
for each corner and mode then times the whole macro with propagated clocks.
It is the judge of the tile-to-tile hops, of the clock insertion delay and
of the skew across the array.

Running the check
-----------------

Run ``make flat-timing`` from the project's root. It starts four sessions,
each an ``sta`` process on one thread, and writes its logs, the full path
of every reported hop and ``summary.txt`` to ``build/flat/``. The target
fails unless the last line of the summary is ``FLAT PASS``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - make variable
     - default
   * - ``FLAT_TOP_NETLIST``
     - ``6_final.v`` of the top flow
   * - ``FLAT_TOP_SPEF_SLOW``, ``FLAT_TOP_SPEF_FAST``
     - ``6_final.spef`` of the top flow, for both corners
   * - ``FLAT_TILE_NETLIST``
     - ``6_final.v`` of the tile flow
   * - ``FLAT_TILE_SPEF_SLOW``, ``FLAT_TILE_SPEF_FAST``
     - ``6_final.spef`` of the tile flow for every instance, or 16 files
       in tile order
   * - ``FLAT_SESSIONS``
     - ``slow-func slow-shift fast-func fast-shift``
   * - ``FLAT_JOBS``
     - 2 sessions at a time
   * - ``FLAT_MEMORY_GB``
     - 14 GB free before a session starts
   * - ``FLAT_TIMEOUT``
     - 3 hours for each session

ASAP7 has one set of extraction rules, so one SPEF serves both corners
unless you give each corner its own. A session holds about 12 GB once the
tiles' parasitics are read. A session therefore starts only when
``FLAT_MEMORY_GB`` (14 by default) are free beyond what the running
sessions have still to take, and at most ``FLAT_JOBS`` run side by side.

The netlists and SPEF files are copied into ``build/flat/inputs/`` before
the first session starts, so that every session reads the same files even
if a flow rewrites its results during the run. The summary lists the source
of each copy with the start of its SHA-256 sum.

Each session reads:

* the platform's SS Liberty (``WC_NLDM_LIB_FILES``) or FF Liberty
  (``BC_NLDM_LIB_FILES``) for its corner,
* the typical Liberty of ``fakeram_256x128`` at both corners, since the
  SRAM has no other view, so every figure on an SRAM path is an estimate,
* both netlists, linked as ``sic_top`` with no black box allowed,
* the SPEF of the top and, with ``read_spef -path``, the SPEF of each tile
  instance,
* the mode's SDC (``constraints/sic_top/func.sdc`` or ``shift.sdc``).

OpenSTA joins the top's part and the tile's part of a net that crosses a
tile pin, so the driver in the top sees the wire and pin load inside the
tile. A net with only one of its parts read counts as partially
unannotated.

After the SDC the clocks are propagated and the sign-off derates are set
again: 5% early and late on cell and net delays, and 10% on the SRAM's own
arcs because its view is typical only.

In shift mode the SDC leaves ``scan_en`` free, so the clock gates pass
their clocks to every register behind them, and the scan enable is timed as
data from its pin, through the 16 tiles' feedthroughs, to every SE pin and
clock gate test enable, with the tester's 4 ns of input delay.

Reports
-------

A session reports setup at SS and hold at SS and FF for each kind of
path. Each line gives the worst path of its kind, its slack, the clock
arrival at the launch and at the capture register, and both registers by
their instance paths:

.. code-block:: text

   FLAT hop tile7->tile8 setup slack_ps ... launch_arrival_ps ... capture_arrival_ps ... from LAUNCH/CLK to CAPTURE/D

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - name
     - paths
   * - ``hop top->tile0.chain``
     - top registers into tile 0 through its ``chain_in_*`` pins
   * - ``hop top->tile0.ring``
     - top registers into tile 0 through its ``ring_in_*`` pins
   * - ``hop tileI->tileJ``
     - registers of tile I into registers of tile J, for I = 0 to 6 and
       8 to 14 along the rows, and ``tile7->tile8`` across the far-end turn
   * - ``hop tile15->top``
     - tile 15 into the top's registers
   * - ``inside top``
     - between the top's registers and SRAMs
   * - ``inside tiles``
     - the worst path that stays inside any one tile
   * - ``scan_en``
     - in shift mode, the scan enable from its pin to any SE pin or clock
       gate, with its settle time, the delay from the pin to that endpoint
   * - ``crossing clk->axil_clk``, ``crossing axil_clk->clk``
     - setup and hold between the two clocks, at both corners, which bound
       the offset between the clock pins (integration notes, section Clocks)

Clock arrivals are measured at every register clock pin on the active edge:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - figure
     - definition
     - limit
   * - insertion
     - the latest arrival at any flip-flop or SRAM clock pin at SS, with
       the late derate
     - 595 ps
   * - skew
     - the latest minus the earliest arrival over every flip-flop on
       ``clk``, the tiles' included, at SS and at FF without derate
     - 100 ps

The SRAM clock pins are listed apart from the flip-flops, and so is the
spread of ``axil_clk``, which reaches only the top's register block and has
no limit of its own. The five latest flip-flops and the three earliest and
latest at each corner are printed by name.

A session ends with ``FLAT PASS`` or ``FLAT FAIL`` and its reasons. It
fails on:

* a missing input file or a SPEF that is not read,
* more than 10 drivers without full parasitics in
  ``report_parasitic_annotation``,
* a register without a clock arrival,
* a kind of path with no path found, or a negative slack,
* insertion or skew over its limit.

The summary then checks that each session printed every line of the tables
above and a verdict. A session that crashes, times out or leaves a line out
fails, and so does a run that leaves a session out.

Dry run
-------

Until a level has a routed netlist, the check writes that level's netlist
from its placed database (``3_place.odb``) into ``build/flat/netlists/``
and reads no SPEF for it. The log then states ``FLAT dry_run`` and the
session fails with the reason ``dry run``. A dry run shows that the inputs
link and that every section is produced, but its figures rest on ideal wires
and, before the top has its clock tree, on an unbuffered clock net, so they
say nothing about the hops.

What the check leaves out
-------------------------

Port paths of the macro are not reported here, because each level's
sign-off judges its ports against the mean register arrival of that level
alone. The SDFH scan flops have no condition on their scan data checks, so
in functional mode a hop's worst path can end on an SI pin. The path files
in ``build/flat/reports/`` show which pin each worst path ends on.

Results
-------

The first run on routed inputs timed tile run T14 (``6_final.v`` and its
SPEF) in all 16 instances with the top's first routed database, before the
top's ECO stage. Every net was annotated, and the four sessions took 23
minutes. It failed. Every hop between tiles passes, but the top's own
registers are clocked early against the tiles, which gives the skew miss
and the hold misses into tile 0 at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - path or figure
     - setup SS
     - hold SS
     - hold FF
   * - hop top->tile0.chain
     - +656.6 ps
     - +52.3 ps
     - -39.8 ps
   * - hop top->tile0.ring
     - +468.3 ps
     - +36.7 ps
     - -48.7 ps
   * - worst hop along the rows
     - +510.8 ps (tile11->tile12)
     - +169.9 ps (tile11->tile12)
     - +67.4 ps (tile11->tile12)
   * - hop tile7->tile8 (far-end turn)
     - +298.8 ps
     - +288.0 ps
     - +144.8 ps
   * - hop tile15->top
     - +538.2 ps
     - +158.1 ps
     - +103.8 ps
   * - inside top
     - +2.6 ps
     - -30.4 ps
     - -14.8 ps
   * - inside tiles
     - +14.0 ps
     - +31.7 ps
     - +9.5 ps

Insertion at SS with the late derate was 573.9 ps against the limit of
595 ps. The skew on ``clk`` without derate was 154.1 ps at SS and 137.0 ps
at FF, against 100 ps. The slacks above are those of functional mode.
Shift mode gave the same holds, and setups of more than 9 ns. The earliest
flip-flops are the top's (for example ``u_residual.in_valid`` at 392.5 ps at
SS), and the latest are in the row state of tiles 4 and 5 (546.5 ps). The hold miss inside the top runs
from ``u_buffer`` on ``clk`` into the scan input of the register domain's
reset synchronizer ``u_register_reset.stage1`` on ``axil_clk``. The SRAM
clock pins arrive at 402 to 419 ps at SS without derate.

Release 1.0 (top run T24) passed all four sessions in the release run of
c0949bc (``make flat-timing`` within ``make signoff``, on the routed
netlists and SPEFs of tile run T14's flow and of top run T24), with every
net annotated:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - path or figure
     - setup SS
     - hold SS
     - hold FF
   * - hop top->tile0.chain
     - +578.2 ps
     - +135.8 ps
     - +7.1 ps
   * - hop top->tile0.ring
     - +496.0 ps
     - +135.3 ps
     - +6.1 ps
   * - worst hop along the rows
     - +511.2 ps (tile11->tile12)
     - +169.7 ps (tile11->tile12)
     - +67.1 ps (tile11->tile12)
   * - hop tile7->tile8 (far-end turn)
     - +298.8 ps
     - +278.1 ps
     - +145.5 ps
   * - hop tile15->top
     - +474.9 ps
     - +90.3 ps
     - +60.0 ps
   * - inside top
     - +11.6 ps
     - +33.1 ps
     - +10.0 ps
   * - inside tiles
     - +14.0 ps
     - +31.7 ps
     - +9.5 ps

Insertion at SS with the late derate was 578.9 ps against 595 ps
(``g_tile[4].u_tile/u_state.g_slot[23].entry_q[16]``). The skew on ``clk``
without derate was 81.6 ps at SS (469.7 to 551.4 ps over 98,613 registers)
and 95.5 ps at FF (302.8 to 398.3 ps), against 100 ps. Shift mode gave the
same holds and setups of more than 9 ns. The SRAM clock pins arrive at
479.7 to 497.7 ps at SS without derate.

Top run T25, on tile run T17 whose outputs are buffered at their pins for
the far-end turn, passed all four sessions (``make flat-timing`` in the
project folder, 25 min, on the routed netlists and SPEFs of T17 and T25),
with every net annotated:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - path or figure
     - setup SS
     - hold SS
     - hold FF
   * - hop top->tile0.chain
     - +576.9 ps
     - +132.8 ps
     - +6.6 ps
   * - hop top->tile0.ring
     - +426.1 ps
     - +137.4 ps
     - +8.6 ps
   * - worst hop along the rows
     - +542.6 ps (tile3->tile4)
     - +135.5 ps (tile11->tile12)
     - +51.7 ps (tile11->tile12)
   * - hop tile7->tile8 (far-end turn)
     - +380.4 ps
     - +218.4 ps
     - +118.8 ps
   * - hop tile15->top
     - +594.6 ps
     - +79.0 ps
     - +61.8 ps
   * - inside top
     - +6.2 ps
     - +29.1 ps
     - +10.1 ps
   * - inside tiles
     - +13.3 ps
     - +34.6 ps
     - +12.2 ps

The stronger output buffers shorten every hop: the turn gains 81.6 ps of
setup, and the worst hold along the rows falls from +67.1 ps to +51.7 ps at
FF. Insertion at SS with the late derate was 573.9 ps against 595 ps
(``g_tile[4].u_tile/u_state.g_slot[17].entry_q[18]``). The skew on ``clk``
without derate was 76.6 ps at SS (470.0 to 546.6 ps over 98,613 registers)
and 95.8 ps at FF (302.7 to 398.5 ps), against 100 ps. Shift mode gave the
same holds and setups of more than 9 ns. The SRAM clock pins arrive at
491.2 to 508.4 ps at SS without derate.

Top run T27, the top of release 1.2 on tile run T24, passed all four
sessions (``make flat-timing`` in the project folder, on the routed
netlists and SPEFs of T24 and T27), with every net annotated:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - path or figure
     - setup SS
     - hold SS
     - hold FF
   * - hop top->tile0.chain
     - +462.5 ps
     - +187.0 ps
     - +34.2 ps
   * - hop top->tile0.ring
     - +465.2 ps
     - +144.8 ps
     - +25.9 ps
   * - worst hop along the rows
     - +525.6 ps (tile5->tile6)
     - +138.7 ps (tile11->tile12)
     - +54.3 ps (tile11->tile12)
   * - hop tile7->tile8 (far-end turn)
     - +418.7 ps
     - +206.8 ps
     - +107.9 ps
   * - hop tile15->top
     - +571.4 ps
     - +58.8 ps
     - +73.5 ps
   * - inside top
     - +6.4 ps
     - +26.9 ps
     - +9.6 ps
   * - inside tiles
     - +17.7 ps
     - +34.5 ps
     - +9.0 ps

The hops into tile 0 gain 17 to 28 ps of hold at FF over T25, and the turn
38.3 ps of setup, on the shorter array. Insertion at SS with the late
derate was 550.9 ps against 595 ps (latest register
``u_residual.g_port[5].stored[34]``). The skew on ``clk`` without derate was
58.0 ps at SS (466.7 to 524.6 ps over 98,613 registers) and 70.7 ps at FF
(303.5 to 374.2 ps), against 100 ps. Shift mode gave the same holds and
setups of more than 9 ns. The SRAM clock pins arrive at 488.3 to 498.5 ps
at SS without derate.

Top run T30, the top of the mended design on tile run T25, passed all four
sessions (``make flat-timing`` in the project folder, on the routed
netlists and SPEFs of T25 and T30, 24 min), with every net annotated:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - path or figure
     - setup SS
     - hold SS
     - hold FF
   * - hop top->tile0.chain
     - +517.3 ps
     - +189.1 ps
     - +39.1 ps
   * - hop top->tile0.ring
     - +452.9 ps
     - +173.4 ps
     - +30.8 ps
   * - worst hop along the rows
     - +523.7 ps (tile11->tile12)
     - +141.4 ps (tile11->tile12)
     - +57.2 ps (tile11->tile12)
   * - hop tile7->tile8 (far-end turn)
     - +419.2 ps
     - +207.1 ps
     - +108.1 ps
   * - hop tile15->top
     - +610.2 ps
     - +63.7 ps
     - +66.1 ps
   * - inside top
     - +15.9 ps
     - +31.5 ps
     - +11.5 ps
   * - inside tiles
     - +17.7 ps
     - +34.5 ps
     - +9.0 ps

Insertion at SS with the late derate was 553.6 ps against 595 ps (latest
register ``u_receive.g_entry[7].stored[3]``). The skew on ``clk`` without
derate was 61.7 ps at SS (465.5 to 527.2 ps over 98,671 registers) and
68.4 ps at FF (305.1 to 373.5 ps), against 100 ps. Shift mode gave the same
holds and setups of more than 9 ns, and every register, those behind the
clock gates included, had a clock arrival. In shift mode ``scan_en``
reached its last SE pin, in tile 15, 26.1 ns after its pin at SS, with
9,782.8 ps of slack over the four shift periods that the shift constraints
allow it, and its earliest SE pin 113.5 ps after its pin, with +23.9 ps of
hold at SS (+27.3 ps at FF). The paths between the two clocks, in
functional mode:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - paths
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``clk`` to ``axil_clk``
     - +92.6 ps
     - +38.7 ps
     - +458.9 ps
     - +25.7 ps
   * - ``axil_clk`` to ``clk``
     - +41.0 ps
     - +134.0 ps
     - +515.2 ps
     - +37.5 ps

On a dry run of the placed top of T30, the session with the shift
constraints of release 1.2, which held ``scan_en`` at 1, failed with ``no
setup path from scan_en`` and 91,584 registers without a clock arrival,
the registers behind the clock gates that those constraints left untimed.
