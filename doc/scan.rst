Scan shift simulation
=====================

Every flip-flop of the macro is an ASAP7 ``SDFH`` scan flop, and the flows
stitch them into eight chains at each level, as the integration notes
describe in their section Scan. Sign-off does not trace the chains, so the
project flushes them itself. The scan shift simulation writes each level's
netlist from its database, traces every chain flop by flop, and shifts a
pattern through all eight chains in a gate-level simulation with
``scan_en`` at 1 and both clocks at 100 MHz.

Running the simulation
----------------------

Run ``make scan-sim`` from the project's root to simulate the tile and then
the top, or ``make scan-sim-tile`` and ``make scan-sim-top`` for one level.
Each level writes its netlists, chain listing, logs and simulator into
``build/scan/tile`` or ``build/scan/top`` and ends with ``SCAN SIM PASS`` or
``SCAN SIM FAIL``. A missing database, stitch log, tool or cell library is a
failure. The tools run on at most three threads (``SCAN_THREADS``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - make variable
     - default
   * - ``SCAN_TILE_DB``
     - ``3_place.odb`` of the tile flow
   * - ``SCAN_TOP_DB``
     - ``3_place.odb`` of the top flow
   * - ``SCAN_TOP_TILE_DB``
     - ``SCAN_TILE_DB``, the tile netlist that fills the top's 16 tiles
   * - ``SCAN_TILE_LOG``, ``SCAN_TOP_LOG``
     - ``3_3_place_gp.log`` of each flow, where the stitcher prints the
       chain lengths

To simulate the routed design, give the final databases, for example
``make scan-sim SCAN_TILE_DB=build/flow/sic_tile/results/asap7/sic_tile/base/6_final.odb
SCAN_TOP_DB=build/flow/sic_top/results/asap7/sic_top/base/6_final.odb``.

Chain trace
-----------

``scripts/scan/scan_chains.py`` reads the structural netlist and follows
each ``scan_out[c]`` back through buffers, inverters and the ``SI`` pins of
scan flops until it reaches an input port, which must be ``scan_in[c]``. At
the top it follows a chain into a tile through the tile's own trace, so a
top chain lists every flop of tiles 0 to 15 and then the top's flops. A cell
of any other kind on the way, a tied ``SI`` pin or a loop fails the trace.
The trace then checks the following:

* every scan flop of the level is on exactly one chain, and each flop left
  off is named with the place its ``SI`` pin comes from,
* the number of the level's own flops on each chain equals the number that
  the stitcher printed in its log,
* the ``SE`` pin of every scan flop and every clock gate follows ``scan_en``
  (``scan_en_in`` in the tile) through buffers only, and so does each
  tile's ``scan_en_in`` at the top, through the tiles before it,
* at the top, every chain passes the 16 tiles once each, in the order of
  their index.

``chains.txt`` lists every chain flop by flop, with its position from
``scan_in`` and the inversion of its output. ``SDFH`` has only an inverting
output, so a chain of n flops without inverters inverts the shifted data n
times.

Shift test
----------

Each chain gets its own pattern: a single one among its first 64 bits, at
a different place on each chain, then as many random bits as the longest
chain has flops, then zeros. The bench shifts the pattern in and the whole
chain out, so a level takes twice the longest chain plus 64 shifts. After
every shift it compares each ``scan_out[c]`` with the bit that entered
exactly the chain's length earlier, inverted as the trace says. Twice, when
the chains hold the random bits and after the flush, it compares the output
of every flop with the bit that should sit at its position. All other inputs
are held at 0.

The bench raises ``scan_en`` with the clock still and waits four shift
periods before the first edge, and it fails on any clock edge within four
periods of a change of ``scan_en``, the gap that the shift constraints
assume (integration notes, section Scan). With ``SCAN_PLUSARGS=+settle_wait=1``
it waits one period instead, and the tile's run then fails::

   SCAN MISMATCH clock edge 10.0 ns after scan_en changed, 4 periods required
   SCAN SIM 3 clock edges within 4 periods of a scan_en change
   SCAN SIM FAIL

The netlists are simulated in Verilator with cell models that Yosys writes
from the kit's typical Liberty files of all three threshold voltages. The
Liberty files give the clock gates no function, so the script writes their
model (the enable latched while the clock is low, with ``SE`` ORed in), and
the SRAMs use the project's own model. The simulation has zero delay and two
states, so it checks the chains' connections and polarity, not shift timing,
which the shift mode of sign-off times. At the top the tile is compiled once
as a hierarchical block for its 16 instances, so the bench cannot read the
flops inside a tile there. It checks each tile's ``scan_out`` pins instead,
and the tile's flops are checked one by one by the tile's own run.

Results
-------

Both levels passed in two runs of ``make scan-sim``, one on the placed and
one on the routed databases. The tile's chains hold 721 flops (chains 0, 1,
2, 4, 5 and 6) or 722 flops (chains 3 and 7), and each top chain holds the
top's 842 or 843 flops and 16 tiles, 12,378 or 12,395 flops in all (top run
T30). Every scan flop is on exactly one chain at both levels (5,770 in the
tile, 6,738 of the top's own in T30), and every length equals the
stitcher's.

.. list-table::
   :header-rows: 1
   :widths: 10 40 13 12 13 12

   * - level
     - database
     - shifts
     - mismatches
     - checks
     - time
   * - tile
     - ``3_place.odb`` of tile run T14
     - 1,508
     - 0
     - 11,540
     - 86 s
   * - top
     - ``3_place.odb`` of top runs T13 and T14 (the same file), with the
       tile above
     - 24,838
     - 0
     - 13,616
     - 227 s
   * - tile
     - ``6_final.odb`` of tile run T14
     - 1,508
     - 0
     - 11,540
     - 111 s
   * - top
     - the top's first routed ``6_final.odb`` (MD5 ``cd9104fd``), which the
       run records do not list yet, with the tile above
     - 24,838
     - 0
     - 13,616
     - 291 s
   * - tile and top
     - ``6_final.odb`` of the tile built at c0949bc (MD5 ``e3324964``)
       alone, and that of top run T24 (release 1.0, MD5 ``b7cd17b6``) with
       that tile
     - 1,508 and 24,838
     - 0
     - 11,540 and 13,616
     - 404 s for both
   * - tile and top
     - ``6_final.odb`` of tile run T17 (MD5 ``18fe818d``) alone, and that
       of top run T25 (MD5 ``4ac94dd6``) with that tile
     - 1,508 and 24,838
     - 0
     - 11,540 and 13,616
     - 87 s and 267 s
   * - tile and top
     - ``6_final.odb`` of tile run T24 (MD5 ``b12dd110``) alone, and that
       of top run T27 (MD5 ``5d85fac5``) with that tile
     - 1,508 and 24,838
     - 0
     - 11,540 and 13,616
     - 91 s and 315 s
   * - tile and top
     - ``3_place.odb`` of tile run T25 alone, and that of top run T30 with
       that tile, by the bench before its ``scan_en`` gap check
     - 1,508 and 24,854
     - 0
     - 11,540 and 13,732
     - 98 s and 373 s
   * - tile and top
     - ``6_final.odb`` of tile run T25 (MD5 ``591c2ec0``) alone, and that
       of top run T30 (MD5 ``e0db83b4``) with that tile
     - 1,508 and 24,854
     - 0
     - 11,540 and 13,732
     - 90 s and 344 s

The checks column counts the comparisons of flop outputs (and of tile
outputs at the top) in the two snapshots, beside the scan output
comparison after each shift. Compiling takes most of the time, 80 to 100 s
of a tile run and 143 to 183 s of a top run. The top's simulation itself
takes 72 s placed and 87 s routed on one thread, the tile's under a second.
Tile chains 3 and 7 have an even length, so their ``scan_out`` is not
inverted. In top run T30, chains 3 and 7 have an odd length and are
inverted, and the others are not.

The check was seen to fail on a copy of the tile's ``6_final.odb`` in which
the ``SI`` pin of flop 101 on chain 2 was moved onto the ``SI`` net of flop
100, so that the chain skipped that flop. The trace stopped it::

   error: sic_tile flop u_chain_output.chain_out_data[19]$_DFF_P_ is on no chain: its SI traces back through 99 flops to scan_in[2]
   error: sic_tile chain 2: 720 own flops, the stitch log ... says 721
   SCAN TRACE FAIL: 2 errors

Simulated against the trace of the unchanged tile, the same netlist failed
too: ``scan_out[2]`` disagreed after 410 of its shifts, from shift 720 on,
one shift early, and 912 flop checks disagreed.
