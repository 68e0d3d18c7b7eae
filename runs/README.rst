Runs
====

The tile and the top are built with OpenROAD-flow-scripts on ASAP7, each
level by its own make targets (``make tile-place``, ``make tile-cts``,
``make tile-grt``, ``make tile-route`` and ``make top-place``). This table
holds every run of both levels. The records of the runs that decided
something, with the tool's lines, the diagnosis and the figures before and
after, are in the documents Tile runs and Top runs.

=====  ===  ========================  ===============  ======  ==========  =======  ========  ===  =============
level  run  input                     stage            WNS ps  TNS ps      hold ps  overflow  DRC  cell area um2
=====  ===  ========================  ===============  ======  ==========  =======  ========  ===  =============
tile   T1   stub                      3_3 failed       n/a     n/a         n/a      n/a       n/a  n/a
tile   T2   stub                      3_place          +26.0   0           -10.7    n/a       n/a  1,641 (28%)
tile   T3   RTL at 20a8bf2            3_place          -141.0  -107,822.8  -10.7    0.099     n/a  5,472 (60.1%)
tile   T4   RTL being edited          3_place          -108.7  -87,374.4   -10.7    0.099     n/a  7,217 (79.2%)
tile   T5   RTL at 7b2e915            3_place          -128.7  -110,212.8  -10.8    n/a       n/a  6,923 (57%)
tile   T6   RTL at 7b2e915            3_place          -137.7  -114,665.6  -10.7    0.099     n/a  6,921 (59.1%)
tile   T7   RTL at 3ddee48            3_place          -23.4   -300.4      -10.6    0.099     n/a  6,878 (58.8%)
tile   T8   RTL at a56dd87            3_place          +34.4   0           -10.7    0.099     n/a  7,068 (60%)
tile   T9   RTL at 22d7444            3_place          +30.5   0           -10.8    0.099     n/a  7,039 (60.1%)
tile   T10  RTL at 22d7444            4_cts            +24.2   0           +15.0    n/a       n/a  7,367 (63%)
tile   T11  RTL at 22d7444            5_route          +11.9   0           +1.2     0         0    7,337 (63%)
tile   T12  RTL at 22d7444            5_route          +20.3   0           +10.6    0         0    7,337 (63%)
tile   T13  RTL at 22d7444            5_route          +14.0   0           +9.5     0         0    7,389 (63%)
tile   T14  T13 flow at 0d733d6       6_final, ECO     +14.0   0           +9.5     0         0    7,339 (63.1%)
tile   T15  T14, set_load 44, trial   3_place          +26.1   0           -10.8    n/a       n/a  7,042 (60%)
tile   T16  44 fF, 150 ps, 26819d5    5_1_grt stopped  -0.1    -0.1        +15.0    0         n/a  n/a
tile   T17  output drive, bf7ac62     6_final, ECO     +13.3   0           +12.1    0         0    7,331 (62.6%)
tile   T18  speed script, xp cells    5_1_grt          -9.5    -33.0       +14.5    0         n/a  6,379 (54%)
tile   T19  area script               5_1_grt          +7.9    0           +15.0    0         n/a  7,132 (61%)
tile   T20  area script, xp cells     5_1_grt          -1.2    -1.2        +15.0    0         n/a  6,371 (54%)
tile   T21  T20 in LVT/RVT, 81 um     6_final, ECO     -10.1   n/a         +10.1    0         0    6,291 (64.7%)
tile   T22  T21, HB cells barred      6_final, ECO     +7.3    0           +2.3     0         0    6,172 (64.0%)
tile   T23  T22, enable repair        4_cts, stopped   -52.1   -1,140.4    +14.5    n/a       n/a  n/a
tile   T24  enable split, ECO swaps   6_final, ECO     +17.7   0           +6.6     0         0    6,213 (64.4%)
tile   T25  T24 rebuilt, 1414ae7      6_final, ECO     +17.7   0           +6.6     0         0    6,213 (64.4%)
top    T1   RTL at 3a5092a            synthesis        n/a     n/a         n/a      n/a       n/a  n/a
top    T2   RTL at 3a5092a            floorplan check  n/a     n/a         n/a      n/a       n/a  n/a
top    T3   RTL, tile 63.288 x 95.04  3_3_place_gp     +3.6    0           n/a      n/a       n/a  3,066
top    T4   RTL, tile 78.84 x 118.26  3_3_place_gp     -83.1   -1,183.9    n/a      n/a       n/a  3,160
top    T5   RTL at 7b2e915            3_3_place_gp     +75.3   0           n/a      0.0996    n/a  3,083
top    T6   RTL at 11ecf71            3_3_place_gp     -102.6  -633.8      n/a      n/a       n/a  3,281
top    T7   RTL at 1d50ba0            3_3_place_gp     -55.7   -100.1      n/a      0.0994    n/a  4,659
top    T8   RTL at 1d50ba0            3_5_place_dp     -106.3  -1,215.6    n/a      0.181 r   n/a  4,732
top    T9   RTL at 027d305            3_5_place_dp     +23.6   0           n/a      0.186 r   n/a  4,845
top    T10  T9, no kept GPL buffers   3_5_place_dp     -699.8  -46,824     n/a      0.210 r   n/a  5,124
top    T11  T9, fence, no keep-outs   3_5_place_dp     -526.1  -5,474.9    n/a      0.0989    n/a  4,894
top    T12  T9 flow as committed      3_5_place_dp     +55.5   0           n/a      0.194 r   n/a  4,825
top    T13  no soft keep-outs         3_5_place_dp     -18.2   -150.7      n/a      0.0998    n/a  4,816
top    T14  T13 again, other folder   3_5_place_dp     -18.2   -150.7      n/a      0.0998    n/a  4,816
top    T15  designed clock tree       5_1_grt          +1.1    0           +14.7    0         n/a  n/a
top    T16  T15, wide rule M6-M7      6_final          -0.8    -0.8        -48.9    0         0    n/a
top    T17  T16 and ECO round 1       6_final, ECO     met     0           met      0         0    n/a
top    T18  T16 and ECO round 2       6_final, ECO     +6.6    0           +8.5     0         0    5,597
top    T19  M5 2.7 um, stitch at end  4_cts, stopped   -119.0  -2,777.2    +15.3    n/a       n/a  n/a
top    T20  T19, scan_en repair 1st   6_final, ECO     +9.0    0           +10.0    0         0    5,586
top    T21  clean checkout, trunk x5  ECO failed       n/a     n/a         n/a      0         343  n/a
top    T22  T21 route, T20 ECO        ECO stopped      n/a     n/a         n/a      0         n/a  n/a
top    T23  trunk x5 at 28be01e       6_final, ECO     met     0           met      0         0    n/a
top    T24  304 ps sizing, c0949bc    6_final, ECO     +9.7    0           +10.0    0         0    5,587
top    T25  T24 on tile T17, bf7ac62  6_final, ECO     +6.2    0           +10.1    0         0    5,649
top    T26  T25, tree on extraction   6_final, ECO     +6.6    0           +4.1     0         0    5,732
top    T27  T26 on tile T24, 648151d  6_final, ECO     +6.4    0           +9.6     0         0    5,682
top    T28  T27, region 90 um         floorplan check  n/a     n/a         n/a      n/a       n/a  n/a
top    T29  T27, region 98 um         6_final, ECO     -21.4   -46.1       +10.1    0         0    5,656
top    T30  mended RTL, d6ac9f6       6_final, ECO     +12.7   0           +6.2     0         0    5,723
=====  ===  ========================  ===============  ======  ==========  =======  ========  ===  =============

Setup figures are at the slow corner (SS, 0.63 V, 100 C) in functional mode
with 5% OCV and 30 ps of setup uncertainty. Before the clock tree they use
ideal clocks and placement parasitics. Routed tile figures come from the
sign-off command's own extraction. Hold is at the fast corner, unrepaired
before the clock tree. Overflow is the global placer's density overflow
before the clock tree and the global router's overflow after it, and an r
marks a placement that diverged and went back to an earlier iteration. DRC
is the detailed router's violation count. The area is the cell area, with
the utilization where the level's record gives it. Top runs T1 to T12 rest
on tile abstracts written before the tile's clock tree; from T13 the top
reads the views of the routed tile of tile run T14. Every top figure rests
on the SRAM's typical-only model, so all of them are estimates. From T16 the
top's figures are sign-off's, from its own extraction, and "met" marks a
check that sign-off passed in a run stopped before its figures were written.

RTL freeze
----------

The RTL is frozen at 2e474ef, the last change to ``rtl/``, which made the
feeder's admission-spacing assertion wait for the first reset after the
tile's first full sign-off run failed it at gate level. Sign-off's coverage
check passes at both levels on the frozen RTL: the tile at 93.3% of lines
and 93.3% of branches (tile run T14, ``signoff run signoff/sic_tile.toml``
at 0d733d6), the top at 97.4% of lines and 97.6% of branches (``signoff run
signoff/sic_top.toml --only lock,design,bench,mutants,coverage`` at
d634365). From here on an RTL change needs a reason from a report, a review
or a failing test, named in its commit message. The one change since, at
88ab4d4, mends three defects of the top that tests show: the admission took
the clear mark one cycle before k and G, the stream ports opened on a stale
reset bit of tile 15 after a short main reset, and the register reset
returned G to 0 without a clear. Each test fails on the RTL of 2e474ef and
passes on that of 88ab4d4 (section The mended design).

The mended design
-----------------

Tile run T25 and top run T30 are the design at this commit. Both were
built from an empty build folder on a machine of the same kind as the
earlier runs: the tile with release 1.2's tile design and flow, the top
from the RTL of 88ab4d4 and the constraints and flow of 1414ae7, and the top
was signed off at d6ac9f6 (documents Tile runs, T25, and Top runs, T30).

=================================  =====================================  ============================================
check                              result                                 run
=================================  =====================================  ============================================
sign-off, tile                     SIGNOFF PASS, 28 checks                ``signoff run signoff/sic_tile.toml``, 27 min
sign-off, top                      SIGNOFF PASS, 30 checks                ``signoff run signoff/sic_top.toml``,
                                                                          eight jobs, 57 min, at 9ee09ed
sign-off, top without DRC          28 checks passed, figures recorded     ``--only`` every check but DRC,
                                                                          ``--record``, 19.6 min, at d6ac9f6
sign-off, top DRC                  3 of 3, no judged marker on 465 of     ``--only drc``, four jobs, 86 min,
                                   2,322 windows                          at d6ac9f6
flat timing                        pass in all four sessions              ``make flat-timing``
scan shift simulation              pass, both levels, placed and routed   ``make scan-sim``
reset simulation                   pass, four cases, RTL and netlists     ``make check-reset``
floorplan, SLVT, pin slew, mesh    pass                                   ``make tile-place-checks vt-share
                                                                          tile-pin-slew mesh-drop``
power by tile                      pass, macro about 269 mW               ``make tile-power``
=================================  =====================================  ============================================

The tests of the three defects, each run on the RTL of 2e474ef (the old
RTL) and of 88ab4d4:

==============================  ==========================================  =====================================
test                            old RTL                                     88ab4d4
==============================  ==========================================  =====================================
bench ``axil_reset``            fails at snapshot 36 (subband 10)           passes
bench ``admission``             fails at snapshot 49, the write at E+3      passes, bit-exact for writes at
                                (I 850 Q 124 against I 1062 Q -36)          E-2 to E+6
bench ``axil_reset_waiting``    fails at snapshot 35 (I 292 Q -63 against   passes
                                I 0 Q 0)
reset simulation ``stale``      TREADY high at edge 6, beats accepted at    passes, TREADY at edge 22
                                edge 7
reset simulation ``rearm``      TREADY high at edge 5, beats accepted at    passes, TREADY at edge 22
                                edge 6
reset simulation, netlists      ``short``: TREADY and ``m_res_tvalid``      passes in all four cases
                                unknown from the release on, SATURATION
                                and DISCARDS read unknown; ``stale`` and
                                ``rearm``: TREADY high at edge 5;
                                ``long`` passes
==============================  ==========================================  =====================================

The bench cases ``admission`` and ``axil_reset_waiting`` come from
``tests/cases/gen_cases.py`` and run as an extra bench of
``signoff/sic_top.toml``, which the mutants and coverage checks run with no
mutant on. On the old RTL they were run alone, as the only extra bench, so
that ``axil_reset`` did not stop the mutants check first.

The netlist mode of the reset simulation (``make reset-netlist-sim``) ran on
the synthesized netlists of top run T30 and tile run T25 (324 s, 9.3 GB to
compile), and on a top synthesized from the old RTL by the project's own
top synthesis with only the RTL set swapped, against the same tile netlist.

Clean checkout of the mended design
-----------------------------------

A clone of 9ee09ed with an empty build folder ran ``make signoff``. While
the top was being built, the clone was brought to 21dbf57, which adds the
reset simulation's netlist mode and changes documents, so every sign-off
step and project check ran as 21dbf57 has it. Its summary::

   sic_tile     pass  SIGNOFF PASS sic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   sic_top      pass  SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat         pass
   scan         pass
   reset        pass
   floorplan    pass
   vt           pass
   pinslew      pass
   mesh         pass
   tilepower    pass

The whole run took 251 min: 24 min for the tile's build, 93 min for the
top's and 127 min for the sign-off runs and the checks after them, on eight
jobs, while other runs used the rest of the machine's 15 cores. Both final
databases are byte-identical to the project folder's (``6_final.odb`` MD5
``591c2ec0`` for the tile, as tile run T25, and ``e0db83b4`` for the top,
as top run T30, whose netlist ``53e9246c`` is the same too). The top GDS
has the same size and differs in 1,764 bytes, the first in the library's
date record. Every figure that the record checks compare equals
``runs/signoff.csv``, and flat timing gave T30's insertion (553.6 ps) and
skew (61.7 ps at SS). The checks after sign-off gave the project folder's
figures: tile pin slew 304.5 ps at worst, SLVT 0.9% and 7.9%, mesh drop
0.554% and 0.836%, and the macro at 268.6 mW with each tile's own activity.
The reset step ran both modes, RTL and netlists. The scan step simulated
the placed databases, its default. Lines of the run::

   PASS  drc          3 of 3 items passed, 665 s        (sic_tile)
   PASS  record       16 of 16 items passed, 0 s        (sic_tile)
   PASS  mutants      2 of 2 items passed, 1543 s       (sic_top)
   PASS  drc          3 of 3 items passed, 3848 s       (sic_top)
   PASS  record       18 of 18 items passed, 0 s        (sic_top)
   SCAN SIM 0 clock edges within 4 periods of a scan_en change
   RESET NETLIST SIM PASS
   FLAT PASS

``make views`` in the same clone afterwards wrote the hand-off views of
both levels in 2 min 41 s, with a manifest that names commit 21dbf57.

Clean checkout and release 1.2
------------------------------

Release 1.2 is the design at commit 40a70d4: the tile of tile run T24 (ABC's
area script, the xp and x1p drives, synthesis in LVT and RVT, the outline
re-derived at 60% and 2:3) and the top of top run T27 on it, with the
clock tree balanced at the tree stage. Its release run was made in a clean
clone of that commit with an empty build folder::

   make signoff SIGNOFF_FLAGS=--release

Its summary (``build/signoff/summary.txt``)::

   sic_tile     pass  SIGNOFF PASS sic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   sic_top      pass  SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat         pass
   scan         pass
   reset        pass
   floorplan    pass
   vt           pass
   pinslew      pass
   mesh         pass
   tilepower    pass

The whole ``make signoff`` took 261 min: 140 min for the builds of both
levels (the tile 37 min, the top 103 min) and 120 min for the sign-off
runs and the checks after them. It shared the machine's 15 cores with trial
runs in other folders. The clone's final databases and netlists of both
levels are byte-identical to the project folder's (tile run T24 and top run
T27; ``6_final.odb`` MD5 ``b12dd110`` for the tile and ``5d85fac5`` for
the top), and its top GDS has the same size and differs in 1,758 bytes,
the first of them in the library's date record. Its flat timing gave the
same slacks, insertion and skew as the project folder's to 0.1 ps, and its
checks after sign-off the project folder's figures: tile pin slew 300.7 ps
at worst, SLVT 0.9% and 11.0%, mesh drop 0.603% and 0.817%, and the macro at
269.1 mW with each tile's own activity. The scan step simulated the placed
databases, its default; the routed ones passed in the project folder
(document Scan shift simulation, tile run T24 and top run T27). Lines of the release run::

   PASS  slack        30 of 30 items passed, 88 s        (sic_tile)
   PASS  drc          3 of 3 items passed, 660 s        (sic_tile)
           note: the deck ran on 36 of the die's 117 windows; --seed draws others
   PASS  record       16 of 16 items passed, 0 s        (sic_tile)
   PASS  electrical   13 of 13 items passed, 124 s      (sic_top)
   PASS  slack        36 of 36 items passed, 130 s      (sic_top)
   PASS  lvs          7 of 7 items passed, 899 s        (sic_top)
   PASS  mutants      2 of 2 items passed, 1316 s       (sic_top)
   PASS  drc          3 of 3 items passed, 3646 s       (sic_top)
           note: the deck ran on 465 of the die's 2322 windows; --seed draws others
           note: 250306 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  record       17 of 17 items passed, 0 s        (sic_top)

The record checks compared the run's figures with the rows of
``runs/signoff.csv`` that the release commit carries: the tile's from its
sign-off of T24 and the top's from its sign-off of T27, both with
``--record`` in the project folder. The top's DRC drew the same 465 windows
as its run in the project folder, so the two runs judged the same sample.
``signoff/pending`` is empty. ``make views`` in the same clone afterwards
wrote the hand-off views of both levels in 2 min 57 s, with a manifest that
names commit 40a70d4.

Clean checkout and release 1.1
------------------------------

Release 1.1 is the design at commit bf7ac62: release 1.0 with every tile
output buffered at its pin for the far-end turn (tile runs T16 and T17, top
run T25). Its release run was made the same way as release 1.0's, in a
clean clone of that commit with an empty build folder::

   make signoff SIGNOFF_FLAGS=--release

Its summary (``build/signoff/summary.txt``)::

   sic_tile     pass  SIGNOFF PASS sic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   sic_top      pass  SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat         pass
   scan         pass
   reset        pass
   floorplan    pass
   vt           pass
   pinslew      pass

The whole ``make signoff`` took 233 min: 124 min for the builds of both
levels and 109 min for the sign-off runs and the checks after them, beside
a second build of the same commit in the project folder. Its final
databases and netlists of both levels are byte-identical to the project
folder's (tile run T17 and top run T25; ``6_final.odb`` MD5 ``18fe818d``
for the tile and ``4ac94dd6`` for the top), and its flat timing gave the
same slacks, insertion and skew to 0.1 ps. Lines of the release run::

   PASS  drc          3 of 3 items passed, 3585 s       (sic_top)
           note: the deck ran on 552 of the die's 2760 windows; --seed draws others
           note: 279442 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  record       17 of 17 items passed, 0 s        (sic_top)
   PASS  record       16 of 16 items passed, 0 s        (sic_tile)
   PIN SLEW PASS: 0 of 3280 tile input pins over 320 ps at SS, worst g_tile[0].u_tile/ring_in_data[27] 309.0 ps

The record checks compared the run's figures with the rows of
``runs/signoff.csv`` that the release commit carries (tile run T14 and top
run T24), within the command's 2%; the rows were then renewed from the
project folder's sign-off of T17 and T25 (``--record``). ``signoff/pending``
is empty. ``make views`` in the same clone afterwards wrote the hand-off
views of both levels in 2 min 49 s, with a manifest that names commit
bf7ac62.

Clean checkout and release 1.0
------------------------------

Release 1.0 is the design at commit c0949bc. Its release run was made in a
clean clone of that commit with an empty build folder, beside the locked
limits so that the lock check compares them::

   make signoff SIGNOFF_FLAGS=--release

It built the tile and the top from synthesis to GDS, ECOs included, signed
off each level by the release bars (``SIGNOFF_JOBS`` 8) and ran the
project's own checks. Its summary (``build/signoff/summary.txt``)::

   sic_tile     pass  SIGNOFF PASS sic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   sic_top      pass  SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat         pass
   scan         pass
   reset        pass
   floorplan    pass
   vt           pass

The whole ``make signoff`` took 233 min: 108 min for the builds of both
levels and 125 min for the sign-off runs and the checks after them. It ran
beside a second build of the same commit in the project folder (top run
T24), so the two shared the machine's 15 cores. The scan step of
``make signoff`` simulates the chains of the placed databases, its
default; the routed ones were simulated in the project folder (README,
scan row). The tile part is tile run T14's flow; the top part is
top run T24. The clone's final databases and netlists of both levels are
byte-identical to the project folder's (``6_final.odb`` and ``6_final.v``),
and its top GDS has the same size and differs in 808 bytes, the first of
them in the library's date record; the others were not mapped. The top's
sign-off lines of the release run::

   PASS  electrical   13 of 13 items passed, 124 s
   PASS  slack        36 of 36 items passed, 130 s
   PASS  lvs          7 of 7 items passed, 758 s
   PASS  rtl          7 of 7 items passed, 1037 s
   PASS  mutants      2 of 2 items passed, 1607 s
   PASS  drc          3 of 3 items passed, 4210 s
           note: the deck ran on 552 of the die's 2760 windows; --seed draws others
           note: 279619 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared the run's figures with the T20 rows of
``runs/signoff.csv`` that the release commit carries. The rows were then
renewed from T24's sign-off in the project folder (``--record``, every check
but drc). ``signoff/pending`` is empty, as the release bars require, and
sign-off lists no miss at either level.

Release 1.0 carries one listed miss that sign-off does not judge. A check
written after the release run, ``make tile-pin-slew`` on the same routed
top, finds 84 of tile 8's input pins at the far-end turn over the cells'
320 ps slew limit at SS, worst ``g_tile[8].u_tile/chain_in_data[7]`` at
401.2 ps (Top runs, T23 and T24). ``make signoff`` now runs that check as
its last step, so on release 1.0's design the target fails on it while
both levels give SIGNOFF PASS. Release 1.1 (above) closes the miss.

``make views`` in the same clone afterwards wrote the hand-off views of
both levels in 2 min 53 s (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and the SDC of each mode), with a manifest that names commit c0949bc
and the sha256 of each file.

The tile's sign-off in the project folder at c0949bc (``--record``, four
jobs, 30 min) gave ``SIGNOFF PASS sic_tile: 27 passed`` with T14's figures
(setup +14.0 ps, hold +9.5 ps, 20.609 mW), so its rows in
``runs/signoff.csv`` did not change.

Earlier clean checkouts. ``make signoff-build`` in a clean clone at c9b9bfa
gave a tile byte-identical to tile run T14's (44 min on six threads), and
its sign-off by the release bars passed (27 checks, 26 min); its top part
was top run T21, whose ECO did not finish. A release run at 87053e2 (top
run T23's flow) passed the tile by the release bars and failed the top's
electrical check on one pin (``_35291_/Y`` at 0.3227 ns against 0.32 ns);
the machine was replaced while its DRC ran, so that run has no summary.
