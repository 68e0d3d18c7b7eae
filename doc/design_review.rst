Shinyanga-SIC design review
===========================

The plan was reviewed twice before design work, each time against the
requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. Only faults shown with a failing case were kept.
The fixes of S1 to S4 (the diagonal floor, the linear freeze, the receive
gain shift and the pairing by frame number) changed the architecture, so
they were reviewed again in the same way. Each table lists every finding
with its severity, the fix that the plan and the specification now carry
(or the reason for none) and the test or run that covers it.

Bench runs are runs of the top-level testbench (``tb/sic_top_tb.sv``), named
by their ``+test`` value. Model tests are those of the reference model.
Sign-off checks are those of the sign-off command at the level named.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - The back-rotation latched the phase bits when a snapshot's first entry
       reached it, but the phase and Givens sections take about 30 cycles at
       12 micro-rotations. With back-to-back snapshots whose diagonals differ
       by 90 degrees, snapshot n was back-rotated by snapshot n+1's angle and
       all 16 residuals came out multiplied by j.
     - major
     - The direction bits travel with the snapshot, each section loading its
       copy from the section before it. Padding stages go after the
       back-rotation.
     - Bench run ``quadrants``, bit-exact against the model. Model test of
       the direction-bit rule for 10 to 14 micro-rotations.
   * - R2
     - The kit's SRAM simulation model ORs each write into the old word.
       After subbands A, B, A the reloaded state was the OR of two states,
       and from an unknown start it stayed unknown.
     - major
     - The SRAM wrapper has a plain-write model of the project's own, named
       as the macro's model in sign-off and used in every simulation.
     - Bench run ``changes`` (A, B, A, B, A with bit-exact residuals).
   * - R3
     - Subband changes that took any free ring phase bunched up. With a
       change on every snapshot, six changes started within 330 cycles and
       the seventh waited over 400 cycles for a phase, against the limit of
       128.
     - major
     - Phases are taken in strict rotation and a change starts at least 136
       cycles after the one before, so a phase is reused only after 816
       cycles and is always free. The worst change costs 104 cycles.
     - Murphi model of the sequencer pipeline with the spacing rule. The
       swap sequencer's unit bench (back-to-back changes cost exactly the
       spacing). Bench runs ``changes`` (104 cycles) and ``workload``, which
       prints the worst cost per change of a group of close changes as
       ``FIGURE subband_change_cycles`` (99 cycles).
   * - R4
     - At k = 4 the scale 1 - 2^-5 - 2^-11 differed from sqrt(15/16) by
       1.59e-5, above its stated bound of 2^-16.
     - minor
     - The scale adds the term -2^-(3k+4), so its error is below 2^-20. The
       model drops the same bits as the RTL.
     - Model test of the scale for k = 4 to 8 against the exact value.
   * - R5
     - Admission waited for 16 free residual entries, yet about 25 snapshots
       are in flight, so the rule blocked the inputs during short output
       gaps and still could not prevent overflow.
     - minor
     - The condition is removed. A snapshot whose residuals find fewer than
       16 free entries is discarded whole, counted and flagged.
     - Bench run ``backpressure`` (``m_res_tready`` low for 20 and for 200
       cycles), checking the discard count and that no partial snapshot
       leaves.
   * - R6
     - Timed from the clock pin, the top's output ports missed their budget.
       With the port registers at 580 ps of insertion, ``m_res_tdata``
       reached its pin at about 700 ps against 520 ps.
     - critical as reported
     - None to the tree. Port budgets count from the mean clock arrival at
       the port registers, as the specification's limits are checked, and
       the macro's timing model carries the insertion delay to the chip. The
       port registers must sit within 30 ps of their mean.
     - Sign-off timing of the top (checks sdc and clocks). The hand-off
       Liberty showing the insertion in its arcs.
   * - R7
     - A reference frame without TLAST made its collector resynchronize at
       the next TLAST and lose a second frame. Reference frame n+1 then
       paired with receive frame n, a framing error on every snapshot, or
       silently wrong data when the subband did not change.
     - major
     - A frame ends at its TLAST or at its 16th beat, whichever comes first,
       and a collector never skips ahead to a later TLAST. The halves are
       paired by frame number (see S2).
     - Bench run ``framing`` (missing and early TLAST on each stream, with
       the following snapshots exact).
   * - R8
     - With k = 8 and a complex full-scale input (I = Q = -1), the diagonal
       tends to 16 sqrt(2) = 22.6, beyond the range of 16 of the planned
       Q5.11 and Q5.15 formats. R saturated and cancellation collapsed.
     - major
     - Rotator words are Q6.14 and stored entries Q6.10, a range of 32.
     - Bench run ``saturation`` (full-scale complex input at k = 8 without
       saturation, and a level above the derived limit that sets the flag).
   * - R9
     - The insertion budget of 380 + 200 = 580 ps became 609 ps under the
       5% late derate at SS, above the limit of 595 ps. Skew under derate
       grew by about 37 ps.
     - major
     - Insertion is the latest arrival at SS with the late derate, budgeted
       as 360 + 190 ps (578 ps derated). Skew is the spread of arrivals
       without derate at each corner.
     - The project's insertion and skew script on the routed top. Flat
       timing of the hops at SS and FF.
   * - R10
     - About 4,500 scan flip-flops, 144 twenty-bit adders and the row-state
       multiplexers take about 3,500 um2, so a 60 x 90 um tile would sit at
       about 65% utilization.
     - minor
     - The tile is sized from cell area at about 63 x 95 um and fixed from
       the first synthesis. The die grows to about 705 x 215 um. The
       outline now follows the synthesis at the chosen count (C8).
     - The floorplan check in CI (utilization of each tile and of the top).
   * - S1
     - A reference stream that is unused or very weak drove its diagonal to
       zero. Vectoring a zero pair takes every micro-rotation in one
       direction and turned the row by about 99.9 degrees, which corrupted
       the residual of every port.
     - major
     - The stored diagonal has a floor of 2^-6, applied on every write and
       on the load of a cleared subband.
     - Bench run ``weak``. Model test of a silent reference stream.
   * - S2
     - After a main reset in mid-traffic, or after a 17-beat frame, the two
       input streams could stay one snapshot apart for good, since each
       collector only counted its own frames.
     - major
     - TUSER carries a 3-bit frame number, and the halves are paired by it.
       When the heads' numbers differ, the older head is dropped as a
       framing error. The number was widened to 8 bits (C3).
     - Bench runs ``framing`` and ``main_reset``.
   * - S3
     - Freeze mode computed the residual of an update and threw the update
       away. That residual is the a posteriori one, so it attenuated the
       wanted signal by the squared cosine product.
     - major
     - In freeze mode the magnitude and Givens sections run in linear CORDIC
       mode. The cosine product stays 1.0 and the output is d - W x with the
       stored weights. The quotient's range and flag were corrected (C1,
       C2).
     - Bench run ``freeze``. Model test of freeze against d - W x.
   * - S4
     - At k = 8, leakage below about -42 dBFS was never learned, because
       each update moved a stored receive term by less than half an LSB of
       its Q6.10 format.
     - major
     - A receive gain shift G of 0 to 5 per subband scales the receive
       samples by 2^G before the array and is undone in the residual
       rounding. The specification derives the levels (section Receive gain
       shift). A change of G clears the subband (C5).
     - Bench run ``weak``. Model test of the learned and saturating levels.
   * - S5
     - The top's IR analysis held no current for the tiles, so the top's
       drop was computed from its own cells and the SRAMs alone.
     - major
     - The sign-off command loads each hardened tile with the power of its
       own run by default, and the specification states this as the
       analysis (section Power).
     - Sign-off check ir of the top, not yet run.

Found sound
~~~~~~~~~~~

These cases were worked through and showed no fault: throughput when every
snapshot changes subband (limited by the ring at 128 cycles), the A, B, A
ordering (at least 56 cycles between changes against a ring round trip of
about 40), the separation of reads and writes on the single-port SRAMs when
the round trip plus the write delay is not a multiple of 8, hop setup and
hold with the stated port limits, pins and routing tracks per tile edge, the
width of the far-end turn, and the area of the top region.

No IR-drop or SLVT fault was shown. The drop along the top's M8 and M9 mesh
could not be computed, because the kit gives those layers no resistance.

Review of the changes
---------------------

The table also records the micro-rotation count, which the trial synthesis
decided (C8). The model tests named here run at the chosen count.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - C1
     - In freeze mode the linear steps m = 0 to n-1 covered quotients of the
       incoming value over the stored diagonal below 2 only. The quotient
       exceeds 2 in transients, such as the first snapshots after a clear
       while the diagonal is still near its floor, and after loud
       references. It then clipped at 2, which set the saturation flag and
       left part of the leakage in the residual.
     - major
     - Three leading linear steps extend the range to a quotient below 16
       in magnitude (specification, section Arithmetic).
     - Bench run ``freeze``. Model test of freeze quotients above 2.
   * - C2
     - The quotient limit was flagged when the final remainder b exceeded
       ``a >>> (n - 2)``. With a small stored diagonal, such as one at its
       floor, that threshold is zero or a few LSB, so the remainder that
       the truncated steps leave set the saturation flag for quotients well
       inside the range.
     - minor
     - The flag is set only when every tau bit is 0, so that every step
       subtracted, and the final b is not negative.
     - Model test of the flag with a small diagonal and with quotients at
       the limit.
   * - C3
     - With a 3-bit frame number, a receive minus reference difference of 1
       to 4 dropped the reference head. After four frames dropped in a row
       on the reference stream its head was four numbers ahead, so the
       pairing dropped the newer reference heads until reference frame
       n + 8 paired with receive frame n. The streams then stayed eight
       snapshots apart for good, which the numbers could not show.
     - major
     - The frame number has 8 bits and TUSER 13. A difference of 1 to 127
       modulo 256 drops the reference head and 128 to 255 the receive head,
       so a run of up to 127 drops on either stream is recovered.
     - Bench run ``framing``.
   * - C4
     - A source that restarted its frame numbering in mid-stream, for
       example after a reset of its own, left frames of the old numbering
       in the collectors. A head of the old numbering then paired with a new
       frame of the same number, so one snapshot combined reference and
       receive samples taken at different times.
     - minor
     - A source may restart its numbering only together with a main reset,
       which empties both collectors. This is a rule of the interface
       (interface description, section Beat format).
     - Bench run ``main_reset``.
   * - C5
     - The interface advised writing CLEAR together with a change of G. A
       clear mark acted only at a load, so for the loaded subband it never
       acted while the stream stayed on that subband. The stored receive
       terms kept the old scale, and the residuals were off by
       2^(G_new - G_old) until the solution had learned again.
     - major
     - A clear mark on the loaded subband makes its next snapshot a subband
       change, which writes the state back and loads zeros, so CLEAR acts
       at the subband's next snapshot. A write that changes a subband's G
       sets its clear mark in the same transfer, and the main domain sees
       both from the same edge.
     - Bench runs ``freeze`` and ``weak``.
   * - C6
     - Every micro-rotation and scaling shift truncated its result, which
       left about 5 Q6.14 LSB of error per tile. Over the 16 tiles this set
       a pass-through floor near -45 dBFS at G = 0 and held the
       cancellation near 25 dB at k = 8.
     - major
     - Every section carries four guard bits (``GUARD_BITS``) and rounds
       half away from zero at its boundaries and into the stored entries.
       The specification gives the resulting precision and the
       pass-through floor for each G (section Arithmetic).
     - Model tests of the arithmetic. Every bit-exact bench run.
   * - C7
     - The specification kept the G of each snapshot in flight in admission
       order, but said neither where nor in how many entries, what carried
       the frame number to the residual TUSER, or what a main reset did to
       them. With about 27 snapshots between admission and their last
       residual, a short store overflows, and one that survives a main reset
       labels and scales the first residuals after it from stale entries.
     - minor
     - The top keeps {frame, update, subband, G} of every admitted snapshot
       in a queue of at least 28 entries, read by the residual unit in
       admission order and emptied by the main reset.
     - Bench runs ``main_reset`` and ``backpressure``.
   * - C8
     - The trial synthesis at the planned 12 micro-rotations gave about
       31,400 cells per tile (about 4,240 um2), so the 16 tiles and the top
       came to about 516,000 cells against the planned 382,000, and the
       63 x 95 um tile outline would sit at about 71% utilization.
     - major
     - ``MICRO_ROTATIONS`` is 10, the count nearest the plan within the
       accepted range of 10 to 14. The tile outline is fixed from the
       synthesis at that count.
     - Synthesis of both levels at 10 micro-rotations (specification,
       section Cells and area). The floorplan check in CI. Every bit-exact
       bench run and the model tests at 10.
