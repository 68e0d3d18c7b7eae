Top runs
========

The top ``sic_top`` is built with OpenROAD-flow-scripts on ASAP7, with the 16
tiles as hardened macros and the eight ``fakeram_256x128`` SRAMs from the
platform. ``make top-place`` takes it through the tile abstract, synthesis,
floorplan (scan swap, macros, rows and taps, power grid, pin regions) and
placement (global placement, scan stitching, electrical repair and detailed
placement), and runs the flow checks after the floorplan and after placement.
Up to T7 the runs stopped after global placement (``3_3_place_gp``); from T8
they end with the legalized ``3_place.odb``.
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

==========================  =================  ==================  ==================
quantity                    planned tile       tile of T3          tile of T7 to T12
==========================  =================  ==================  ==================
tile outline                63.288 x 95.04     78.84 x 118.26      89.208 x 133.92
tile pitch (10 um channel)  73.248             88.800              99.168
first tile column           120.0              120.0               120.0
south and north row (y)     10.032, 115.056    10.032, 138.288     10.032, 153.936
die                         706.320 x 215.190  830.736 x 261.630   913.680 x 292.950
core (0.54 um inset)        705.780 x 214.650  830.196 x 261.090   912.600 x 291.870
==========================  =================  ==================  ==================

The width is the 110 um top region, eight tiles each behind a 10 um channel
and a 10 um east margin; the height is a 10 um south margin, two tile rows
with a 10 um centre channel and a 5 um north margin. Tiles sit on the 48 nm
M4 and M5 pitch and ``place_macro`` puts the mirrored row on track. The SRAM
columns stand in back-to-back pairs (R0, MY) with three logic strips of
14.148 um of rows between a 2 um halo on each side. The channels between
tiles, the east margin and the north margin over the tiles are placement
blockages without rows. West-edge pin regions, north to south (T3): reference
217.1-258.6 um, receive 173.6-215.1, registers with ``axil_clk`` 75.9-171.6,
residual 32.4-73.9, scan and resets 12.0-30.4, ``clk`` at 5.0 um; from T7:
reference 240.5-289.9, receive 189.0-238.5, registers 85.1-187.0, residual
33.6-83.1, scan and resets 12.0-31.6, ``clk`` at 5.0 um.

From T7 the netlist holds the eight SRAMs (16.72 x 84 um). Their rows are
centred on the tile rows, at y = 34.992 and 178.896 um, and the columns stand
at x = 16.688 (R0), 33.408 (MY), 68.276 (R0) and 84.996 um (MY), words 0 to 3
in the north row and 4 to 7 in the south row. The R0 macros face the west and
middle strips with their pin edge, the MY macros the middle and east strips.
Rows under the north margin and the east margin are trimmed at the
keep-outs, and the south margin and the centre channel east of the region
carry soft keep-outs (T8).

The grid has M1/M2 rails, M5 straps (0.12 um, 5.4 um pitch) and M6 straps
(0.288 um, 5.4 um) in the region, M7 straps (0.544 um, 10.8 um) over the
whole die dropping onto the region's M6 and the tiles' M6 strap pins, and M8
and M9 meshes (1.6 um, 21.6 um) with the supply pins on M9. M6-M7 vias use a
cut pitch of 0.34 x 0.08 um and M8-M9 vias 0.114 um.

Runs
----

The figures of every run are in the run table of the document Runs, and the
sections below record the runs that decided something.

Hold is not judged before the clock tree. Overflow is the global placer's
final density overflow; r marks a placement that diverged and was reverted
to its best snapshot (GPL-0998). DRC needs routing and is not run. From T7
the cell area includes the scan flops and, from T8, the buffers of
electrical repair. The RTL of T1 to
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

SRAMs, scan flops and the residual products (T7)
------------------------------------------------

T7 is the first run with the eight SRAMs in the netlist, the top's flops
swapped to scan flops in the floorplan (``flow/top/scan_swap.tcl``, 6,403
flops) and stitched after global placement (``flow/top/scan_stitch.tcl``,
eight chains of about 800 flops in front of tile 0), and the two copies of
g_16 in the residual unit (1d50ba0). The tile abstract came from the tile
flow's placed database after a56dd87. Its first attempt stopped at the
floorplan check::

  FAIL endpoints: 6403 unconstrained endpoints, listed in .../top_check_setup_floorplan.txt

Those are the SI pins of the new scan flops, which stay open until the
chains are stitched. The floorplan check now sets open SI pins aside and
counts them, and after placement it traces every chain from ``scan_in[c]``
to tile 0 and requires each scan flop on one chain. T7 then placed::

  cells: 30627 of the top's own (4659.1 um2, 5.2% SLVT), 6660 taps and end caps, 1146 east of the region
  timing: setup WNS -55.7 ps, TNS -100.1 ps at placement (target WNS above -50 ps: missed)

The residual unit no longer held the worst path. That ran from
``u_reference.newest_slot`` to ``u_reference.slot_full[1]`` through 15 cells,
one of them an AOI21x1 driving 18.5 fF at 293 ps of slew, because the flow
stopped after global placement and no electrical repair had run. The
placer's routability estimate never reached its target (``GPL-0041 Total
routing overflow: 307.8``, ``GPL-0089 ... could not reach target``), so a
global route was run on a copy of the placement::

  M6  ... Total Overflow 850
  M7  ... Total Overflow 16673
  Total ... 10 / 16 / 18803

Every reported gcell lay over tile 15 with no capacity. About 1,030 cells
(the residual unit's among them) had been spread along the south margin
under tiles 15 and 14, and their nets crossed the tile, where only M7 is
free. The scan check also failed in T7, on its own fault: its trace followed
a functional buffer on a flop's output. It was corrected.

Detailed placement and the clock margins (T8)
---------------------------------------------

For T8 the flow runs on through ``repair_design`` and detailed placement,
and the south margin and the centre channel east of the region carry soft
keep-outs, which the plan reserves for the clock spines. The ``tile_id``
ties are put back below their tile pins after global placement. The first
attempts stopped in detailed placement::

  [WARNING DPL-0004] Placed in rows check failed (233).
  [ERROR DPL-0033] detailed placement checks failed.

The 233 cells were taps and end caps in rows under the hard keep-outs of the
north and east margins: ``cut_rows`` cuts rows at macros only.
``flow/top/tapcell.tcl`` now trims every row at the keep-outs before the
taps go in. T8 then ran to the end and missed::

  FAIL supplies: 4 supply pins are not on a supply net, first wire12449/VDD wire12449/VSS wire12448/VDD wire12448/VSS
  timing: setup WNS -106.3 ps, TNS -1215.6 ps at placement (target WNS above -50 ps: missed)

The two cells were buffers of ``repair_design``; the supply check now runs
again after detailed placement. Only 65 cells were east of the region,
nearly all of them ties. The failing endpoints were in the residual unit:
the sum stage (``u_residual.high_i[14]`` to ``u_residual.sum_i[36]``, 22
cells, 1,040 ps, a 40-bit add of four operands) and the multiply stage
(``u_residual.g_for_q[9]`` to ``u_residual.partial_q[1][23]``, two BUFx2 and
100 ps for the fanout of g, then 20 cells of a 20 x 6 product). The
enable ``scan_en`` reached 6,553 pins without a buffer (GRT-0281), because
``repair_design`` saw it as a constant under the functional case analysis;
``flow/top/resize.tcl`` frees it before repair, as the tile flow does.

The routability estimate again missed its target (about 160) and global
placement diverged and went back to its best snapshot::

  [WARNING GPL-0323] Divergence detected between consecutive iterations
  [WARNING GPL-0999] Revert to iter: 1047 overflow: 0.181 HPWL: 372909694

A global route of T8 on a copy had no overflow on any layer, and with its
parasitics the setup WNS was -118.3 ps, so routability-driven placement was turned off
for T9: its estimate is not what the router sees.

Residual stages (T9)
--------------------

The residual unit now multiplies each half of a_p (10 bits) by each 6-bit
slice of g, joins the halves in a stage of their own, adds the rounding
offset with the low pair and leaves the sum stage a 40-bit add of two
operands (027d305). That is one more cycle from tile 15 to the residual
port. The top bench passed its eleven runs, and a copy with the offset of
negative products left at 2^(12+G) failed two of them (freeze, weak), so
the bench sees the rounding. T9::

  cells: 31242 of the top's own (4845.3 um2, 4.8% SLVT), 6482 taps and end caps, 64 east of the region
  region: 4842.5 um2 of cells on 21071.2 um2 of rows, utilization 23.0%
  timing: setup WNS 23.6 ps, TNS 0.0 ps at placement (target WNS above -50 ps: met)

Worst path per group at the slow corner: ``clk`` 23.6 ps
(``u_buffer.m_res_tdata[5]``), ``axil_clk`` 156.8 ps (a register counter),
reset bound 947.8 ps. A global route on a copy had no overflow, and with
its parasitics the setup WNS was -5.2 ps and the TNS -22.5 ps. The run
ended on a fault of the scan check: ``repair_design`` had buffered the net
from the last top flop into tile 0, and the trace stopped there (``FAIL
scan: chain 0 ends at nothing after 835 top flops``). The trace now follows
buffer trees, and the checks, run again on the same database, passed.

Global placement divergence (T8 to T12)
---------------------------------------

T9 diverged like T8, right after the last timing-driven step at an overflow
of 0.19, and went back to a snapshot at 0.186; detailed placement then moved
cells by 0.4 um on average and 20.2 um at most. Two changes were tried:

- T10 kept none of the timing-driven buffering of global placement
  (``-keep_resize_below_overflow 0``), since each divergence had followed a
  kept repair that changed the cell area by 7 to 8%. Placement still
  diverged (0.210), and ``repair_design`` then buffered the loads of
  ``u_feeder.beat[1]`` as a chain of 35 buffers, so the setup WNS fell to
  -699.8 ps. The change was taken back.
- Global placement alone was run on T10's ``3_2_place_iop.odb`` four ways.
  With the soft keep-outs (and the ties fixed in place) it diverged at
  0.194. With the margin rows trimmed instead of kept out it diverged
  exactly as T9. Without either it converged (0.0985) but spread 1,573 cells
  into the margins. With a fence over the region for the top's cells and no
  keep-outs it converged (0.0999) with 67 cells east, the ties among them.
- T11 used that fence, removed after global placement. Placement converged
  (0.0989) and missed by 526.1 ps. The placer counted only 8,172 um2 free in
  the fence (33,407 um2, 25,235 of them fixed), which is 60.5% full at a
  target density of 0.6, so cells were spread over the SRAM columns and
  detailed placement moved them by 4.8 um on average. The worst path runs
  from ``u_reference.newest_slot`` to ``u_sequencer.admit_subband[3]`` back
  and forth between x = 13 and 52 um, across an SRAM pair. The buffers that
  timing-driven placement adds join no group, and about 160 of them landed
  east of the fence. The fence was taken back out.

T12 is the flow of T9 as committed, run again from the floorplan:

::

  cells: 31021 of the top's own (4825.3 um2, 7.2% SLVT), 6482 taps and end caps, 66 east of the region
  region: 4822.4 um2 of cells on 21071.2 um2 of rows, utilization 22.9%
  timing: setup WNS 55.5 ps, TNS 0.0 ps at placement (target WNS above -50 ps: met)

Every check passed. Worst path per group: ``clk`` 55.5 ps
(``u_buffer.read_pointer[5]``), ``axil_clk`` 118.1 ps, reset bound 949.7 ps.
Global placement diverged again and went back to 0.194; detailed placement
moved cells by 0.4 um on average and 19.6 um at most. A global route on a
copy had no overflow on any layer, and with its parasitics the setup WNS was
25.8 ps (``u_receive.slot_full[1]``) and the TNS 0. The same flow and inputs
gave 23.6 ps in T9 and 55.5 ps in T12: global placement does not repeat
itself exactly across runs on four threads. The run took 8 min 43 s from the
floorplan.

.. figure:: ../doc/images/sic_top_placed.png
   :width: 100%

   The top after T12 (``make pictures``, from
   ``build/flow/sic_top/results/asap7/sic_top/base/3_place.odb``): tiles
   blue, SRAMs orange, flops purple, other cells green, clock gates ochre,
   keep-outs and margins grey, pins red.

The soft keep-outs were later shown to cause the divergence and removed
(T13).

T13: global placement converges without the soft keep-outs
----------------------------------------------------------

T13 is the top flow rebuilt from a clean build folder, on tile views from
the routed tile of tile run T14. Global placement of the committed flow
diverged again exactly like T12::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  325 overflow: 0.194 HPWL: 355689954

Every divergence so far had come in the last timing-driven step, at an
overflow of about 0.19, when that step's repair changed the cell area by 7
to 8%. Global placement alone was rerun on copies of T13's
``3_2_place_iop.odb``, four threads each, one change at a time:

===========================================  ==================================  ===========================
change                                       result                              overflow at the end
===========================================  ==================================  ===========================
last timing-driven step at 0.35, not 0.20    diverged at iteration 340 (0.106)   0.148, fell back
no timing-driven placement                   diverged                            0.218, fell back
net weights capped at 1.2                    diverged                            0.176, fell back
soft keep-outs removed                       converged at iteration 386          0.0993
soft keep-outs from x = 219 um only          diverged at iteration 340 (0.199)   0.173, fell back
===========================================  ==================================  ===========================

The timing-driven step is not the cause: without it placement still
diverged. The soft keep-outs over the south margin and the centre channel
are. With them removed the run converged, and no cell of the top went
further than 179 um east of the die's west edge, 61 um past the first tile
column. With the keep-outs kept but starting one tile east of the region,
where no cell went in the converged run, it diverged again, so the keep-outs
disturb the placer's density field even where they bind nothing. They are
gone (60c64ac), and the south margin and the centre channel hold the clock
buffers and the ``tile_id`` ties as before. The placement of T13::

   [INFO GPL-1001] Global placement finished at iteration 383
   cells: 30916 of the top's own (4816.1 um2, 7.3% SLVT), 6482 taps and end caps, 1673 east of the region
   timing: setup WNS -18.2 ps, TNS -150.7 ps at placement (target WNS above -50 ps: met)

The 1,673 cells east of the region sit in the heads of the two margins,
beside tiles 0 and 15. Setup at placement is 73.7 ps worse than T12's
diverged placement (+55.5 ps), and the clock tree stage repairs it (T15).

T14: placement repeats exactly
------------------------------

T9 and T12 gave +23.6 ps and +55.5 ps on what the record called equal
inputs, but T7 to T12 rested on two tile databases written while the tile
was still changing, so their inputs were not shown to be equal. The stage
stamps now hash the content of every input, and the top's stages follow the
tile views' content rather than the tile database. T14 ran ``make
top-place`` a second time into another build folder on the same tile
database, four threads, and every database matches T13 byte for byte::

   36c3c23a5eb0186bcff3659ecee6f26e  1_synth.odb (both runs)
   6e609f0b780b7ee0a404545e66a6ee9c  2_floorplan.odb (both runs)
   565928028b1c8cee3cc44f6f2cebd278  3_3_place_gp.odb (both runs)
   e7035fe50fcd61b6f03993e8503f1f5b  3_place.odb (both runs)

Global placement alone, run twice side by side on one ``3_2_place_iop.odb``
with four threads each, also gave equal databases. The thread count is
fixed at four in ``mk/top.mk``; the placer has no other seed.

How the top moved with the routed tile views
--------------------------------------------

Up to T12 the top read tile views written from the tile's placed database
with ideal clocks. Their ``clk`` pin carried the tile's whole unbuffered
clock load (456 fF) and no insertion, so every arc into and out of the tile
was timed from a clock at the pin. From T13 the top reads the views of the
routed tile of tile run T14, written one corner a session from its own
extraction and an SDC without a driving cell. The ``clk`` pin now has 8.7 fF
and, at SS, a clock tree path of 122.5 ps (earliest) to 170.8 ps (latest),
and the port arcs count from the flip-flops' own arrivals.

No run changed the views alone. T13 took the routed views and diverged in
global placement exactly like T12 (overflow 0.194 at the fallback), so the
views did not cause the divergence; its figures after the fallback were not
kept. The placement figures that follow T13 (-18.2 ps against T12's
+55.5 ps) also carry the removal of the soft keep-outs, and so do not
measure the views. What the views changed is the top's clock tree: the tree
script reads the tile's insertion from the slow Liberty and sets the
register target at the tile pins' mean plus its middle (522.8 ps at SS in
T20, against 376.1 ps at the pins), which a top built on the placed views
could not have done. The flat runs of T16 to T20 time the tiles from their
routed netlists, so their figures do not depend on the views.

T15: the designed clock tree
----------------------------

``flow/top/clock_tree.tcl`` builds both of the top's trees before the tree
builder runs, which is then given the two port nets and adds nothing. It
finds the tiles, their clock pins, the margins and the top's own clock sinks
by query. Tile clock pins are tapped by a BUFx12 3 um below each pin; each
row's eight taps form a binary spine of BUFx16f with a repeater wherever a
branch is longer than 200 um; the south spine runs in the south margin and
the north spine in the centre channel, fed by a riser up the middle column
channel; a trunk of BUFx16f every 170 um runs from the pin at the south-west
corner to the middle column. The top's registers and SRAMs get register
trees (gates copied into groups of 24 flops within 25 um, stand-ins for
ungated flops, an own stand-in for each SRAM, branch levels of eight, one
root), whose leaves are brought to their 90th percentile and whose roots sit
behind delay lines that put the mean register arrival at the tile pins'
mean plus the middle of the tile's insertion as its slow Liberty gives it
(min_clock_tree_path 122.5 ps, max_clock_tree_path 170.8 ps). All of it is
SLVT.

Trunk estimate
~~~~~~~~~~~~~~

The farthest tile pin is about 1,000 um of Manhattan wire from the clock
pin. Two traps came first. Nets made by ``insert_buffer`` are of signal
type, so the placement estimate gave them the signal wire's 32 ohm/um and
global route's clock layers did not apply; the script now marks them as
clock nets. With that, a line of BUFx16f on M6 and M7 at the platform's
resistance (about 12 ohm/um, 0.17 fF/um) took 59 ps per 102 um at SS and put
the north row's pins near 700 ps. On wires of four times the width (about 3
ohm/um, 0.2 fF/um) the best repeater pitch is about 200 um, and the line
takes about 40 ps per 170 um segment, 0.24 ps/um. The tree therefore routes
its trunk, spines, riser and taps with a non-default rule of four times the
width on M6 and M7 and twice the spacing, and every clock net on M5 to M7.

==========================================  ==============================  ==============
tile clock pins at SS (no derate)           spread                          source
==========================================  ==============================  ==============
estimate, default-width M6/M7 wires         about 640 to 700 ps (derated)   first tree
estimate, four-width wires                  357.1 to 362.6 ps               after the tree
global route parasitics                     352.7 to 369.5 ps               after global route
==========================================  ==============================  ==============

The budget of the specification is 360 ps from the pin to any tile pin.

After the tree (estimates, both modes repaired)::

   slow   setup WNS      7.2 ps  TNS        0.0 ps
   fast   hold  WNS     14.3 ps  TNS        0.0 ps
   slow   top registers     6680:  490.3 to  526.0 ps, mean  507.0 (no derate)
   slow   SRAM clock pins      8:  502.7 to  511.1 ps, mean  507.2 (no derate)

The first register tree had a root that drove 128 branch buffers, and
stand-in groups that held an SRAM clock pin; its registers spread from
469.6 to 590.0 ps. Branch levels of eight, an own stand-in for each SRAM and
the leaf balancing brought that to 490.3 to 526.0 ps, for 701 delay cells
at the leaves, 35 on the two roots and 16 at the south taps. After global route (0 overflow,
7.2% of the routing resources in use)::

   slow   setup WNS      1.1 ps  TNS        0.0 ps
   fast   hold  WNS     14.7 ps  TNS        0.0 ps
   slow   top registers     6680:  456.2 to  540.1 ps, mean  480.7 (no derate)

T16: routed to GDS, first full sign-off and flat timing
-------------------------------------------------------

Detailed route of the first tree's top stuck at 213 ``Rect Only`` markers on
M5, all on the trunk and spine nets, whose rule had twice the width on M5;
with the wide rule on M6 and M7 only (M5 at the default), T16 routed in 30.4
min to 0 violations (425,399 um of wire). The final stage extracted it and
merged the 16 tiles' GDS. Sign-off's first full run on it (stopped in DRC
after 30 min, when the database was rebuilt) gave::

   FAIL  structure    fail constant_output: s_axil_bresp[0], s_axil_rresp[0]
   FAIL  crossings    fail unlisted/func: 2425 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/SS: 300 pins over; worst u_receive.g_entry[3].u_gate.u_cell_copy8/SE 0.694 ns
   FAIL  slack        fail setup/func/SS: -0.00078 ns; fail hold/func/FF: -0.048937 ns, 181 of 18302 endpoints
   FAIL  equiv        fail macros: 8 of 4424 macro inputs differ: g_tile[0].u_tile/scan_in[0] ...
   FAIL  ir           fail drop/VDD: 1.2233 % (at most 1); fail drop/VSS: 1.1783 %
   FAIL  rtl          fail registers: 157 of 6686 registers' next states differ from the RTL

and passed lock, placement, size, design, grid, parasitics, corners, macros,
bench, constrained, exceptions, clocks, sdc, power, coverage, routing,
gatesim, lvs and mutants. Structure and crossings were configuration: bit 0
of an AXI4-Lite response is always 0, and the two clocks are one
generator's, so ``related_clocks`` and two reset entries now stand in
``signoff/sic_top.toml``; both checks pass (``--only structure,crossings``).
The slew is on the scan enable pins of the copied clock gates, whose nets
gained the copies after placement's repair. Flat timing (``make
flat-timing``) on T16 passed every tile-to-tile hop and the far-end turn and
put the insertion at 573.9 ps, but found the top's registers early::

   FLAT skew clk slow spread_ps 154.1 limit_ps 100.0 earliest_ps 392.5 latest_ps 546.5
   FLAT hop top->tile0.ring hold slack_ps -48.7 launch_arrival_ps 249.8 capture_arrival_ps 396.2

The register trees route faster than their placement estimate: the clk
registers' mean arrival at SS was 412.3 ps on the extracted wires against
the 512.6 ps that the tree aimed at.

T17 and T18: the top's ECO stage
--------------------------------

``make top-eco`` (``flow/top/eco_extract.tcl``, ``flow/top/eco.tcl``) works
on the routed and filled database with its extraction read into each corner.
It first delays each register tree's root until its registers' mean
arrival at SS is the tile pins' mean plus the middle of the tile's Liberty
insertion (5 cells of 19.3 ps on clk, none on axil_clk), then repairs slew
with the scan enable free, hold in both modes and setup, legalizes only the
new and resized cells and reroutes the nets they touch.

T17, the first round, reached 0 router violations (328 cells changed, 443
nets rerouted). Sign-off then passed slack in every mode and corner (36 of
36) and clocks (16 of 16), and flat timing passed in all four sessions::

   FLAT skew clk slow spread_ps 79.9 limit_ps 100.0 earliest_ps 466.7 latest_ps 546.6
   FLAT skew clk fast spread_ps 92.4 limit_ps 100.0 earliest_ps 302.0 latest_ps 394.4
   FLAT PASS

but two faults of the round itself showed::

   FAIL  routing      fail opens: 1 of 43579 signal nets open: clk_eco_delay_net16440
   FAIL  electrical   fail slew/func/SS: 149 pins over; worst u_sequencer.u_load_gate.u_cell_copy27/SE 0.6779 ns

The delay cells had gone in before the incremental global route started, so
one of their nets had no guide, and the round ran without the flow's
don't-use list, so repair buffered the scan enable with ``HB3xp67`` cells.
T18 sets the list and inserts the delay cells after the incremental route
starts (170 cells changed, 306 nets rerouted).

=========================================  ===============  ===============  ===============
figure                                     T16              T17              T18
=========================================  ===============  ===============  ===============
setup, SS, worst (sign-off)                -0.8 ps          pass             +6.6 ps
hold, FF, worst (sign-off)                 -48.9 ps         pass             +8.5 ps
slew pins over the limit, SS               300              149              73
flat skew, SS / FF                         154.1 / 137.0    79.9 / 92.4      79.5 / 92.1
flat insertion, SS, late derate            573.9 ps         573.9 ps         573.9 ps
flat hold top to tile 0, FF                -48.7 ps         +6.7 ps          +6.2 ps
static IR drop, VDD / VSS                  1.22% / 1.18%    1.10% / 1.18%    1.22% / 1.18%
router violations, opens                   0, 0             0, 1             0, 0
=========================================  ===============  ===============  ===============

Sign-off's last run on T18 (every check but drc and mutants, which take
over 40 and 20 minutes at the top) ended::

   SIGNOFF FAIL sic_top (not signed off): 23 passed; failed: electrical; open: equiv, rtl, ir;
   not run: mutants, frozen, antenna, drc, rebuilt, faults, record

with 397.3 mW on the workload (each tile at its own run's 20.61 mW), a clock
slew of 47.3 ps at the registers and 426,334 um of wire. The slew still
misses on 73 pins of the scan enable's nets (worst 0.439 ns), now listed in
``signoff/pending`` with the IR drop, the two netlist comparisons and DRC.
Mutants passed in the CI run of the same RTL (26 of 30, 18 of 20).

T19 to T21: closing the top's open classes
------------------------------------------

T18 left five classes open: slew on the scan enable, the IR drop, the two
netlist comparisons and DRC. Each was traced to its cause and the fixes went
into one run from the floorplan.

Electrical. All 73 pins over the limit in T18 were SE pins of copied clock
gates, behind the ``fanout164xx`` buffers that the ECO's ``repair_design``
had added. That call ran on the extracted wires, which the resizer does not
extend to the nets it creates (``EST-0027 no estimated parasitics``), so each
new BUFx2 saw a bare net and took 32 loads. The nets only reached the ECO
because the tree stage never repaired them: its functional constraints hold
``scan_en`` at 0, and the tree's clock gate copies come after placement's
repair. The tree stage now repairs slew and fanout with the case analysis
removed, ahead of its timing repair (``flow/top/cts.tcl``).

IR drop. The worst points of T18 (8.57 mV VDD, 8.25 mV VSS) were clock
buffers at the west ends of the rows that begin beside the SRAM columns
(x = 52.2 and 103.7 um). With the M5 straps 5.4 um apart, the nearest pair
stood just west of those rows, in the SRAMs' halo, so a row met its first
strap up to 4.7 um in. The M5 pitch in the top region is now 2.7 um
(``flow/top/pdn.tcl``).

Netlist comparisons. ``equiv`` failed only on tile 0's eight ``scan_in``
pins, which the stitched chains drove from the top's flops instead of the
ports. The top's flops now follow tile 15 (``flow/top/scan_stitch.tcl``),
so tile 0 keeps the port nets of synthesis, and the chains end at
``scan_out`` through one buffer each. The place-stage check walks the new
order (``flow/top/checks.tcl``). For ``rtl``, synthesis widens the array of
eight 8-bit SRAM addresses into two 32-bit words, so the netlist's
``macro_address[1]`` is the RTL's ``macro_address[4]``. That array is listed
under ``[[retimed]]`` with its reason in ``signoff/sic_top.toml``. The other
registers of the T18 list (the register block's settings and the residual
unit's slices) failed only because of the differing tile pins, and pass
without an entry.

DRC. Sign-off's deck, run alone on T18's GDS (``--only drc``, 6 jobs,
79 min on 552 of 2,760 windows), found one rule beyond those that stock
blocks break::

   fail rule/M7.W.3: 4 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
        at (480.59, 5.90) in sic_top, (480.59, 5.46) in sic_top, (482.77, 5.90) in sic_top and 1 more

The markers sit on the clock trunk in the south margin, whose rule gave M6
and M7 four times the minimum width. The rule now gives five
(``flow/top/global_route.tcl``).

T19 stopped in the tree stage. ``repair_design`` had been placed after the
timing repair, and its fanout splits left setup at -119.0 ps at SS. T20 runs
it first and reached ``slow setup WNS -0.7 ps`` after the tree, +0.5 ps at
global route with no overflow, and 0 router violations. Sign-off on T20
(every check but bench, coverage, mutants and drc) gave::

   PASS  equiv     macros: 4424 of 4424 macro inputs proved equal to the synthesised netlist
   PASS  rtl       registers: 6690 of 6703 registers' next states proved equal to the RTL
                   random: 0 differences from the RTL in 64 random runs of 20000 cycles
   PASS  ir        drop/VDD: 0.759 % (at most 1), 5.31 mV at clk_top_branch9369 (104.274, 90.45)
                   drop/VSS: 0.80414 % (at most 1), 5.63 mV at clk_top_branch9370 (53.082, 240.84)
   FAIL  electrical  slew/func/SS: 11 pins over; worst _35309_/Y 0.3463 ns (at most 0.32)

with setup +9.0 ps at SS, hold +10.0 ps at FF and 397.1 mW. Flat timing
(``make flat-timing``) on T20 passed all four sessions::

   FLAT insertion derated slow latest_ps 578.9 limit_ps 595.0
   FLAT skew clk slow spread_ps 81.6 limit_ps 100.0 registers 98613 earliest_ps 469.7 latest_ps 551.4
   FLAT skew clk fast spread_ps 95.5 limit_ps 100.0 registers 98613 earliest_ps 302.8 latest_ps 398.3
   FLAT hop top->tile0.ring hold slack_ps 6.0 launch_arrival_ps 294.0 capture_arrival_ps 400.5
   FLAT hop tile15->top hold slack_ps 60.0 launch_arrival_ps 340.1 capture_arrival_ps 341.8

The scan enable is clean. The 11 pins are inverters in the east channel
that drive tile 0's ``ring_in_data`` pins on long routed nets. T20's ECO had
moved its electrical repair onto placement estimates, which understate those
routes. The ECO now repairs on the extracted wires first and then on
placement estimates for the nets that the first pass adds. T20's routed
database was not kept, so T21 is the first run of this ECO.

T21 is the build of ``make signoff-build`` in a clean checkout (the tile at
c9b9bfa, the top's placement and tree at 3377448, its routing with the trunk
at five times the width at e1104a1, its ECO at 1b33efc). The tile came
out byte-identical to tile run T14 (the same ``6_final.odb`` and views). The
ECO's first repair pass found 17 slew violations on the extracted wires, the
second only 2 fanout violations, and then its detailed route stopped::

   [ERROR DRT-1231] Pin u_reference.g_entry\[30\].stored\[23\]$_DFF_P_/SE does not have access point

Neither the flop, its net (``net8758``, 31 SE loads) nor any cell within
2 um of it had changed. Rerouting the nets of every cell within 1 um of a
changed cell (473ba13) stopped on the same pin. The ECO now reads the pins
that the router names from its own log, drops the wires of their cells' nets
and routes again, three times at most (9954956). On T21 the second attempt
ran past the pin and the third stopped on another::

   eco: the router found no access to u_reference.g_entry\[30\].stored\[23\]$_DFF_P_/SE, so its cell's nets are routed again
   [ERROR DRT-1231] Pin u_buffer.g_entry\[24\].stored\[28\]$_DFF_P_/D does not have access point
   eco: the router found no access to u_buffer.g_entry\[24\].stored\[28\]$_DFF_P_/D, so its cell's nets are routed again

Each attempt began from the one before, whose partial wires were not
removed (94, then 188, then 442 violations at the start), and the last ended
at 343 violations after 64 iterations. T22 put T20's form of the ECO on
T21's routed database and stopped on the same SE pin. The pin thus fails on
T21's routing, with the trunk at five times the width, and not on the ECO's
changes. No further attempt fit in the session, so the flow went back to
T20's (15d64e5): the trunk at four times the width and the ECO that repairs
slew last on placement estimates. T20 is the top's final database, and its
open items are the 11 slew pins and the M7.W.3 markers of the trunk.

Sign-off of T20 with ``--record`` (every check but drc, which ran alone)
ended::

   OPEN  electrical   11 of 13 items passed
   PASS  mutants      2 of 2 items passed (26 of 30 caught, 18 of 20 in control)
   SIGNOFF PARTIAL sic_top (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

and wrote the top's figures to ``runs/signoff.csv`` for the first time.
DRC alone on T20's GDS (``--only drc``, ten jobs, 44 min) found the same
four M7.W.3 markers as on T18 and nothing else that is judged::

   fail rule/M7.W.3: 4 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
        at (480.59, 5.90) in sic_top, (480.59, 5.46) in sic_top, (482.77, 5.90) in sic_top and 1 more
   note: the deck ran on 552 of the die's 2760 windows; --seed draws others

The run read ``signoff/pending`` before its DRC row was written back, so it
reported the rule as failed rather than open.

=========================================  ===============  ===============  ===============
figure                                     T18              T20              T21 and T22
=========================================  ===============  ===============  ===============
setup, SS, worst (sign-off)                +6.6 ps          +9.0 ps          not reached
hold, FF, worst (sign-off)                 +8.5 ps          +10.0 ps         not reached
slew pins over the limit, SS               73               11               not reached
static IR drop, VDD / VSS                  1.22% / 1.18%    0.76% / 0.80%    not reached
equiv, rtl                                 open, open       pass, pass       not reached
flat skew, SS / FF                         79.5 / 92.1      81.6 / 95.5      not reached
flat insertion, SS, late derate            573.9 ps         578.9 ps         not reached
flat hold top to tile 0, FF                +6.2 ps          +6.0 ps          not reached
router violations after the ECO            0                0                343 (T21), stopped (T22)
=========================================  ===============  ===============  ===============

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

The checks added with T7 to T9 (scan, SRAMs, legality) were run together on
one bad copy of T9's placed database, read by ``flow/top/checks.tcl`` from a
scratch folder; the run exited 2:

============================  =============================================  =================================================================
bad input                     how                                            result
============================  =============================================  =================================================================
scan flop off its enable      SE of ``u_residual.sum_i[13]`` disconnected    ``FAIL scan: u_residual.sum_i\[13\]$_DFFE_PP_/SE is not on scan_en``
broken chain                  SI of ``u_residual.sum_i[14]`` disconnected    ``FAIL scan: chain 1 ends at nothing after 610 top flops`` and ``225 of 6680 scan flops are on no chain``, with 2 unconstrained endpoints
SRAM pin edge                 word 1 turned from MY to R0                    ``FAIL srams: u_sequencer.g_memory\[2\].u_sram.u_macro has its pins on the west edge, which faces no strip of rows``
illegal placement             one register moved 7 nm off its site           ``FAIL macros: the placement is not legal: DPL-0033``
============================  =============================================  =================================================================

The chain walk for the order behind tile 15 (2cfc3c9) was run on T18's
placed database, whose chains still ran in front of tile 0; the run exited
with FLW-0741::

   FAIL scan: scan_in[0] reaches 1 loads, not one tile
   FAIL scan: 6680 of 6680 scan flops are on no chain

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

- The slew limit at SS is missed on 11 pins into tile 0 (T20), and the
  trunk's M7 stubs break M7.W.3 (T18; the rule of the trunk is unchanged in
  T20). Both stand in ``signoff/pending``. The fixes tried in T21 stopped
  the ECO's route (DRT-1231), whose cause on T21's routing was not found.
- Sign-off's DRC judges a sample of the windows (552 of 2,760); the others
  are not checked.
- Global placement converges since T13 and repeats exactly (T14). Its
  routability estimate is off; global route of every run since T15 had no
  overflow.
- Every top figure rests on the SRAM's typical-only model.
- The top's release run was not made (Runs, Clean checkout and release 1.0).
