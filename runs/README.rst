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
top    T20  T19, scan_en repair 1st  6_final, ECO     +9.0    0           +10.0    0         0    5,586
top    T21  clean checkout, trunk x5  ECO failed       n/a     n/a         n/a      0         343  n/a
top    T22  T21 route, T20 ECO       ECO stopped      n/a     n/a         n/a      0         n/a  n/a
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
or a failing test, named in its commit message.

Clean checkout and release 1.0
------------------------------

``make signoff-build`` was run in a clean clone of the repository with an
empty build folder. Its tile part (synthesis to the final database, at
c9b9bfa) took 44 min on six threads and gave a database byte-identical to
tile run T14's, with the same views. Sign-off of that tile by the release
bars, in the same clone::

   signoff run signoff/sic_tile.toml --release -j 6 --out build/signoff/sic_tile
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sic_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

took 26 min. The lock check has nothing to compare in a clone that has no
locked limits beside it. In the project folder it passes (2 of 2 files).

The top part of the same build is top run T21, whose ECO did not finish
(Top runs, T19 to T21). With the flow back at T20's, the clean checkout's
top gave a placed database and a tree-stage database byte-identical to
T20's (``3_place.odb`` and ``4_cts.odb``), and its rebuild from global
route to GDS (70 min, at a lower priority beside other runs) gave a
``6_final.odb`` and a ``6_final.v`` byte-identical to T20's, with a SPEF
that differs only in its date line. T20's sign-off figures are therefore
those of the top as a clean checkout builds it, but no sign-off run was made
on the clean checkout's own top. The top's release run was therefore not made, so
release 1.0 is not made either, and ``make signoff`` has not been timed end
to end. The parts measured on this machine add up to about five hours when
run in sequence: the tile build (44 min), the top build from synthesis (its
floorplan and placement in T19 took 8 min, and the tree stage to GDS in T20
took 74 min on four threads), the tile's sign-off (26 min), the top's
sign-off without DRC (about 40 min), its DRC (79 min on six jobs, T18), and
flat timing with the scan simulation (about 30 min).
