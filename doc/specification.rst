Shinyanga-SIC specification
===========================

Shinyanga-SIC is a self-interference canceller for a sub-band full-duplex
radio unit. For each of 16 subbands it keeps a recursive QR least squares
solution that predicts the leakage seen at 16 receive ports from 16 transmit
reference streams, and it emits each port's a posteriori residual ahead of
receive beamforming. The radio unit carries eight instances, four per
100 MHz carrier, each owning a quarter of the subcarriers. The macro is built
in ASAP7 and closed at 1.0 GHz. It holds 16 identical tiles, one per row of
the triangular array, and a top partition with the bus interfaces, the swap
sequencer and eight SRAMs that keep the state of the subbands that are not
loaded.

What you see at the ports and registers is given in the interface
description. The bit-exact rules are in the sections Arithmetic, Chain beat,
State slots and State ring word.

Levels and names
----------------

The macro is built in two levels. The tile is hardened once and placed 16
times, and the top is the delivered macro.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - level
     - module
     - instances
     - sign-off configuration
   * - tile
     - ``sic_tile``
     - 16, placed N (tiles 0 to 7) or MY (tiles 8 to 15)
     - ``sic_tile``, with its own port budgets
   * - top
     - ``sic_top``
     - 1
     - ``sic_top``, with the port budgets of the interface

The sizing parameter is ``MICRO_ROTATIONS``, a constant in ``sic_pkg``. It
is 10, chosen within the accepted range of 10 to 14 from the trial synthesis
(section Cells and area). It is a package constant rather than a module
parameter, so no instance overrides a parameter. The memories are the kit's
``fakeram_256x128`` behind the wrapper ``sic_sram``, the clock gates are
behind ``sic_clock_gate`` and the reset synchronizers behind
``sic_reset_sync``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 14 36

   * - clock
     - port
     - functional period
     - shift period
     - relation
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - main clock
   * - ``axil_clk``
     - ``axil_clk``
     - 2.0 ns
     - 10 ns
     - rising edges aligned with every other ``clk`` rising edge

Both clocks come from the radio unit's clock generator and are timed as
synchronous, so no synchronizer sits between them and every crossing is an
ordinary timed path. The SDC clock names are the port names. There are two
modes: ``func`` with ``scan_en`` at 0, and ``shift`` with both clocks at
100 MHz and ``scan_en`` timed from its pin.

Setup is closed at SS (0.63 V, 100 C) with 5% on-chip variation and a setup
uncertainty of 30 ps. Hold is closed at SS and at FF with an uncertainty of
8 ps.

Snapshot and chain
------------------

A snapshot is 16 reference samples x_0 to x_15 and 16 receive samples d_0
to d_15 of one subband, in update or freeze mode. When both collectors in
the top hold a matching pair, the snapshot is admitted, and the forgetting
exponent k and receive gain shift G of its subband are attached. The top
sends it to tile 0 as 32 chain beats on consecutive cycles, x_0 to x_15 then
d_0 to d_15. Beat x_0 reaches tile 0's chain input register ``ADMIT_TO_TILE``
(3) cycles after admission. The array cannot stall, so the next snapshot can
follow 32 cycles later.

Tile i takes x_i as its diagonal and receives x_i to x_15, d_0 to d_15 and,
for i of 1 or more, the cosine product g_i. It sends x_{i+1} to x_15, d_0 to
d_15 and g_{i+1}, so no tile receives or sends more than 32 beats per
snapshot. Tile 0 has no g beat and takes g_0 = 1.0 because its ``tile_id``
strap is zero. Its rotation unit handles g_0 in the slot that the next
snapshot's diagonal leaves free, so tile 0 also sends exactly 32 beats. The g
beat must come last, because its Givens angle is known only one cycle after
the diagonal and every earlier slot already holds a beat.

Each tile delays the snapshot by ``TILE_LATENCY``, counted from its chain
input register to the next tile's. The sections need
``TILE_LATENCY_MINIMUM`` cycles, and padding after the back-rotation brings
the total to the next value for which ``TILE_LATENCY - 2`` is a multiple of
8, which the ring schedule needs (section State swap). Both constants follow
from ``MICRO_ROTATIONS`` in ``sic_pkg``. The array therefore holds about
16 ``TILE_LATENCY`` / 32 snapshots in flight. The top receives tile 15's 16
values a_p and then g_16, holds the a values for one snapshot and forms each
residual from g_16 and a_p (section Arithmetic, Top conversions). The first
residual leaves about 16 ``TILE_LATENCY`` + 40 cycles after admission.

Tile
----

A tile holds one row of the triangular array: a vectoring rotator for the
diagonal, a rotation unit that applies its angles to every other beat, and
the row state. Both rotators are CORDIC with ``MICRO_ROTATIONS``
micro-rotations and a fixed gain correction.

The vectoring rotator has two sections. The phase section turns x_i onto the
positive real axis and records the quadrant code and the direction bits of
the phase angle. The magnitude section then vectors the pair of the scaled
old diagonal and the new magnitude, writes back the new diagonal (never
below the floor of 2^-6) and records the direction bits of the Givens angle.
The floor matters for a silent or very weak reference stream. With a zero
diagonal and a zero input, the vectoring still takes every micro-rotation in
one direction, turns the row by about 100 degrees and corrupts every later
entry and every residual.

The rotation unit handles one beat per cycle in three sections that share
those direction bits. The phase section rotates the incoming value by the
negative phase angle. The Givens section rotates the pairs of the scaled
stored entry and the incoming value, once for the real parts and once for
the imaginary parts. The first members give the new entry and the second
members go on. The back-rotation section turns the outgoing value by the
phase angle again, so that every tile sends the standard complex Givens
result. The g beat goes through the Givens section alone, paired with zero,
and leaves as c g_i.

The direction bits travel with the snapshot. Each section loads its copy from
the section before it when the snapshot's first beat passes and holds it
until the next snapshot's first beat. The phase and Givens sections are
``PHASE_DEPTH`` and ``GIVENS_DEPTH`` stages deep, so beat j of a snapshot
(j = 1 to 31 after the diagonal) reaches the back-rotation about
j + ``PHASE_DEPTH`` + ``GIVENS_DEPTH`` cycles after the diagonal. For the
later beats that is after cycle 32, when the next diagonal has replaced the
vectoring rotator's bits, so the back-rotation must never read them in
place.

In freeze mode the magnitude and Givens sections run in linear CORDIC mode,
with leading steps that widen the quotient's range (section Arithmetic).
The vectoring then computes the quotient of the new value and the stored
diagonal, the rotation subtracts the quotient times each stored entry, the
cosine product stays 1.0 and nothing is written. The residual is d - W x with
the stored weights. Running an update and discarding its state would not do,
because its residual is the a posteriori one, which is the a priori residual
scaled by the squared cosine product, and it attenuates the wanted signal.

The row state is 32 entries of 32 bits in flip-flops, organised as eight
128-bit words (section State slots). Tile i uses 15 - i entries of R, 16
projected receive terms and its real diagonal. Counted from the cycle in
which the diagonal is in the chain input register, the entry of beat j is
read at ``STATE_READ_OFFSET + j`` and written at ``STATE_WRITE_OFFSET + j``,
and the diagonal has its own pair of offsets. The next snapshot reads the
same entry 32 cycles after this one. Because the write follows the read by
``STATE_WRITE_OFFSET - STATE_READ_OFFSET`` cycles, fewer than 32, every
snapshot sees the state updated by the one before it.

Each tile has a ring input register and a ring output register on the
136-bit state ring, two cycles per tile. A valid ring word whose tile field
matches ``tile_id`` is swapped: its payload goes into state word w and the old
word w leaves in the same slot with the same tag.

Top
---

The top holds the stream collectors, the residual unit and its buffer, the
swap sequencer with the eight SRAMs, and the AXI4-Lite registers.

Each collector holds two frames, one waiting for admission and one being
received. It checks each frame's length and TUSER, and a pairing stage
compares the two heads by their 8-bit frame numbers (``SEQUENCE_BITS``) and
drops the older head when they differ (interface description, section
Framing errors). A dropped frame costs its own snapshot alone, and a run of
up to 127 drops on one stream is recovered, so the two streams never slip
against each other. The collectors convert the samples to Q6.14, applying
the receive gain shift to receive samples (section Arithmetic, Top
conversions).

The residual unit takes tile 15's d outputs, multiplies each by g_16 and
rounds it to 16 bits. Its 32-entry buffer is not reserved at admission,
because more snapshots are in flight than it can hold. A snapshot whose
residuals find fewer than 16 free entries is discarded whole, counted and
flagged.

The k of a snapshot travels on the chain. Its frame number, update bit,
subband and G enter a queue in the top at admission, and the residual unit
takes them in admission order for the snapshot's TUSER and its final
scaling, so a register write never changes the scaling of a snapshot
already admitted. The queue has at least 28 entries, more than the snapshots
admitted within the latency to a snapshot's last residual, about
(16 ``TILE_LATENCY`` + 56) / 32. The main reset empties it.

The swap sequencer detects a subband change at admission and moves the
state in the tiles to the SRAMs and the new subband's state into the tiles
over the state ring. Row {subband, tile} of SRAM w holds word w of that
tile's row state, so the 16 subbands fill all 256 rows of all eight macros.

A 16-bit clear mark, all ones after a main reset, makes the next load of a
marked subband load zeros with the diagonal floor, and the admission that
starts the load drops the mark. The SRAMs therefore need no sweep after
reset. A snapshot is a change when its subband differs from the loaded one,
and also when its subband is the loaded one and is marked. The tiles' state
is then written back and the same subband is loaded with zeros, so a clear
always acts at the subband's next snapshot. A pair that waits for admission
is judged again in every cycle, so a mark set during the wait turns it into
a change. The mark, k and G are taken in the cycle that judges the head, at
the edge at which admission starts. A write of CLEAR sets marks, and so does
a change of a subband's G (below).

The schedule of the bursts, the spacing rule for changes and the separation
of reads and writes on the single-port SRAMs are given in the section State
swap. A change on every snapshot costs 104 cycles beyond the snapshot's 32,
and an isolated change at most 63 cycles, 16 for the gap and up to 47 for
its phase slot, both within the limit of 128.

The kit's simulation model of the SRAM ORs each write into the old word,
which would merge two subbands' states after A, B, A. The project's own
model with plain writes stands for the macro in every simulation and is
named as its model in sign-off.

The registers run on ``axil_clk`` and the main domain reads them directly,
since the clocks are synchronous. Events of the main domain (snapshots,
changes, framing errors, discards and saturations) are gathered over the two
``clk`` cycles of each ``axil_clk`` cycle and added to the counters and
sticky bits at the next ``axil_clk`` edge.

The main domain compares each subband's G with its value one ``clk`` cycle
earlier and sets the clear mark of every subband whose G differs, which
covers a write to RX_SHIFT_LO or RX_SHIFT_HI and the register reset alike.
It sees the new G and that mark from the same ``clk`` edge, so no snapshot
is admitted with a G other than the one its subband's stored receive terms
were built with. A write of CLEAR reaches the main domain as a toggle
request, which the register reset holds low.

State swap
----------

A subband change moves the old subband's state from the tiles to the SRAMs
and the new subband's state into the tiles, one 128-bit word at a time, on
the state ring. The sequencer issues one burst of eight words per tile.
Each word leaves the top, is swapped in the tile whose ``tile`` field it
carries, and comes back on the ring with the old word, which the top writes
to the SRAM of its word index in the row of the departing subband.

Ring frame and phases
~~~~~~~~~~~~~~~~~~~~~

A snapshot moves one tile further every ``TILE_LATENCY`` cycles, and a ring
word two tiles every four cycles (``RING_HOP_CYCLES`` = 2 per tile). Tile i's
burst is therefore issued ``FRAME`` = ``TILE_LATENCY - 2`` cycles after tile
i-1's, so that it reaches every tile at the same point of the snapshot that
it belongs to. With ``TILE_LATENCY`` = 50, the frame is 48 cycles, and it
holds ``PHASES`` = 6 phases of eight slots. A change owns one phase in 16
consecutive frames, one burst per frame, which is 768 cycles. Slot w of a
phase reads SRAM w, so every read of SRAM w falls on a cycle that is w
modulo 8.

The burst for tile i must reach the tile after the last write of the old
subband's final snapshot and before the first read of the new subband's
first snapshot. Counted from the diagonal, tile i reads slot i + j at
``STATE_READ_OFFSET + j`` (11 + j) and writes it at ``STATE_WRITE_OFFSET + j``
(30 + j). The sequencer derives two numbers from these offsets in
``sic_swap_pkg``:

* ``LEAD`` = 6, the largest number of cycles by which the change's admission
  may precede its first burst so that every swap comes before the new
  snapshot reads the word,
* ``GAP`` = 48, the smallest number of cycles between the last admission of
  the old subband and the change's admission so that every swap comes after
  the old subband's last write of the word.

A change is admitted ``LEAD`` cycles before a slot 0 of its phase, at least
``GAP`` cycles after the snapshot before it, and at least ``SPACING`` = 136
cycles after the change before it. The inputs wait meanwhile.

Phase rotation and spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Changes take the phases in strict rotation. 136 cycles are 17 phases, which
is 5 phases on modulo 6, and 5 has no common divisor with 6, so consecutive
changes step through all six phases before one returns. A phase returns
6 x 136 = 816 cycles after it was taken, later than the 15 x 48 + 8 = 728
cycles that its 16 bursts occupy, so the phase of a change is always free.
``sic_swap_pkg`` finds the spacing as the smallest multiple of eight with
these properties that also exceeds the write-back time below. Taking any
free phase instead would let quick changes bunch up, and the seventh change
of a run would wait for the first phase to free, over 400 cycles.

The cost of a change beyond its snapshot's 32 cycles is:

* 136 - 32 = 104 cycles when every snapshot is a change, set by the spacing,
* up to ``GAP`` - 32 + ``FRAME`` - 1 = 63 cycles for an isolated change, the
  gap and the wait for its phase slot.

Both stay within the specification's limit of 128 cycles.

SRAM reads and writes
~~~~~~~~~~~~~~~~~~~~~

The sequencer addresses SRAM w in slot w of a burst, row {subband, tile}.
The read word passes the macro output, a load register and the ring output
register into tile 0, travels the 16 tiles and reaches the sequencer's
return register, and the write to SRAM w is issued one cycle later, in the
row of the subband that departed from that tile. A write therefore follows
its read by 37 cycles, which is 5 modulo 8, so it never falls on a read
slot of the same macro, and the single port of each macro never sees a read
and a write in one cycle. If a change of latency made the distance a
multiple of eight, ``sic_swap_pkg`` adds one register stage before the write.

The departing subband is recorded per tile when that tile's burst is
issued, so a write-back is always addressed to the subband that the tile
held, even while a later change already loads other tiles. A tile that held
no subband since the main reset returns words that are discarded.

A, B, A
~~~~~~~

When a subband leaves and comes back (A, B, A), its reload of tile i's word
w is issued at least 136 cycles after the write-back of that word was read
out of the tile, and the write lands 37 cycles after its read. The reload
therefore always reads the word written back, never the older one. A clear
of the loaded subband is a change from A to A. Its load reads no SRAM and
carries zeros with the diagonal floor, and the old state is still written
back to A's rows. The next change away from A overwrites those rows at
least 136 cycles later, so a later reload sees the cleared state as updated
since.

Model checking
~~~~~~~~~~~~~~

Two Murphi models check the swap before and alongside the RTL
(``make model``, outside CI). The protocol model covers two tiles, two words
and two subbands, with clear requests and one main reset, at the message
level. A word or request that a state does not expect is an error, and the
model checks that every word lands in the tile and SRAM row of its owner,
that no state is lost or merged and that nothing deadlocks. With three
subbands the check did not end in ten minutes. The pipeline model runs cycle
by cycle with the full-size word count, slots, tile access offsets, ring hop
and sequencer pipeline, but with eight tiles and three phases of a 24-cycle
frame, so the spacing rule is checked at that size (64 cycles, step 2). It
checks the read and write of every slot against the bursts, the SRAM port
and the A, B, A order.

Each model has its design rules as constants, and setting one to the
rejected choice makes the check fail: marks taken at the load instead of at
admission, one departing subband for all tiles instead of one per tile, a
load issued before the write-back of the same tile, phases taken in any
free order, and a write delay that lands a write on a read slot. The
sequencer's unit bench drives the same cases on the RTL: back-to-back
changes, A, B, A, clears during a load, during a write-back and in the
admission cycle, and a main reset during a change, and it checks every
slot access and SRAM write against a model of the tiles.

Receive gain shift
------------------

Receive samples enter the chain multiplied by 2^G (section Top conversions),
so the gain shift G sets how far the projected receive terms sit above the
LSB of the stored Q6.10 entries. In steady state the diagonal tends to
``r = 2^(k/2) * abs(x)``, because the sum of lambda^n is 1 / (1 - lambda) =
2^k. An update moves a receive term p by about::

    p' - p = s * 2^G * u - (2^-(k+1) + s^2 / 2) * p

Here ``s = abs(x) / r`` is the Givens sine, whose rms value is 2^(-k/2), and
u is the receive beat that reaches the tile. In tile 0 u is the receive
sample itself, and further along it is what the earlier tiles leave of it.
The second part is the forgetting scale S_k and the cosine. The new term is
rounded to the Q6.10 LSB, so a move below half an LSB (2^-11) is lost. The
second part averages 2^-k * abs(p), which is below half an LSB for
abs(p) < 2^(k-11), so a small term does not decay on its own and keeps its
value between moves. The rms value of the first part reaches half an LSB at
the mean learning level::

    F = 2^(k/2 - 11 - G)

which is 2^-7 (-42 dBFS) at k = 8 and G = 0, and 2^-9 (-54 dBFS) at k = 4.
Each step of G lowers F by 6 dB, down to -72 dBFS at k = 8 and G = 5.

The receive terms tend to ``2^(k/2) * 2^G * abs(d)`` and saturate at 32
(section Saturation limit), so the receive level must stay below
``2^(5 - k/2 - G)``. The usable window between F and this limit is 16 - k
bits wide, 48 dB at k = 8, and G moves it. You choose for each subband the
largest G whose upper limit stays above the receive peak, which puts the
leakage as far above F as the limit allows. The model gives both levels for
every k and G. A write that changes G marks the subband for clear (section
Top), so the subband learns again from zero at the new scale.

F is a mean level and not a sharp floor. For Gaussian signals abs(x)^2 is
exponentially distributed, so on one rail the first part is a Gaussian
variable whose variance is exponentially distributed. That is a Laplace
variable with the scale ``2^(G - k/2) * abs(u) / 2``. A rail therefore moves
by one LSB or more in a fraction::

    P = exp(-2F / abs(u))

of the updates, and the rounding passes a small systematic move, which is
what learns the leakage, at ``(2F / abs(u)) / sinh(2F / abs(u))`` of its
unrounded size. The learning rate halves at 0.7 dB below F and fades out
over about 18 dB:

===========  ========  =============
abs(u) / F   moves P   learning rate
===========  ========  =============
+6 dB        0.37      0.85
0 dB         0.14      0.55
-6 dB        0.018     0.15
-12 dB       0.00035   0.0055
-18 dB       1.3e-7    4e-6
===========  ========  =============

The rounding of the receive input (``rnd_in`` at G = 0, a step of 2^-14) and
of the section boundaries lies far below every F and is too small to act as
dither, so the signal itself is the only dither. Rounding half away from
zero differs from rounding to nearest only at exact ties of the eight inner
bits below the entry's LSB, which changes neither figure.

Leakage below F is therefore learned in part. After a clear, r grows as
sqrt(1 - lambda^n), so during the first 2^k or so snapshots the sine is
larger, F is lower and the terms pick up leakage below F. After that they
follow at the reduced rate, and the whole-LSB moves, which follow the
receive sample more than the term's own error, leave a random error on the
stored terms. The cancellation of leakage below F is partial and falls
slowly over long runs. At small k it can be negative, so that the residual
is larger than the receive signal (run record Learning floor of the receive
gain shift). Later tiles see a smaller u than tile 0 and learn more slowly.

The model test ``test_gain_shift`` runs 1,200 update snapshots at k = 8 with
references at -9 dBFS and leakage at -48 dBFS, then 100 freeze snapshots. It
requires the freeze cancellation to within 0.5 dB of the table below. It
also requires the fraction of moved rails among tile 0's receive terms over
the last 600 update snapshots to lie within a factor of 1.25 of P, with F
scaled by sqrt(1 - lambda^n) and abs(u) the rms level of each port, which
places F within about 0.5 dB.

===  ========  ==========  ===============  =========
G    F (dBFS)  abs(d) / F  moves (P)        freeze dB
===  ========  ==========  ===============  =========
0    -42.1     -5.9 dB     0.0164 (0.0167)  8.3
4    -66.2     +18.2 dB    0.760 (0.758)    26.6
===  ========  ==========  ===============  =========

Resets
------

Each clock domain has its own active-low reset, ``rst_n`` and
``axil_rst_n``. Each is sampled by a two-stage synchronizer on its own
clock, so assertion and release both take effect on clock edges, and both
clocks must run during reset. Every flip-flop has a synchronous reset or
none, because ASAP7 scan flip-flops have no asynchronous reset.

The synchronized main reset resets the collectors, the residual unit, the
queue of admitted snapshots and the swap sequencer, and sets all 16 clear
marks. It also enters the chain as the beat's reset bit and travels with it,
one register per hop. Each tile clears
its pipeline valid bits and ring valid bits when the reset passes its chain
input register, so it drops every beat and ring word it holds. The row
state and the data paths have no reset. The state is loaded before it is
used, and the clear marks make every first load after a reset load zeros. A
tile that holds no subband has its first write-back discarded. The end of
the reset takes one register in the feeder, one in each tile and one in the
residual unit to pass the array, so the top counts ``TILES + 2`` = 18
``clk`` edges from its own release of the synchronized main reset, and the
array is ready at the next edge. Until then both stream TREADYs stay low
and the residual unit ignores tile 15's outputs, so no residual of a
snapshot admitted before the reset leaves.

The synchronized register reset returns every register to its default,
which clears the enable, and holds the AXI4-Lite ready and valid outputs
low. The main domain keeps running with the default k and G for later
snapshots, but admits none until the enable is set again. The return of G
to 0 marks every subband whose G it changes, as a write does (section Top).
The interface description gives both resets as seen at the ports.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. Eight scan chains start in the top, pass
tiles 0 to 15 in chain order through matching west and east edge pins, and
end in the top. ``scan_en`` passes through each tile as a buffered
feedthrough (``scan_en_in`` to ``scan_en_out``) and is timed in shift mode
only, where both clocks run at 100 MHz. Through 16 tiles in series it takes
longer than one shift period, so it is timed over four, and the tester runs
no clock edge for four periods after changing it (integration notes,
section Scan). The chains are balanced, and their length follows from the
flip-flop count, which the first synthesis fixes.

Clock gates come from ``sic_clock_gate`` with the test enable tied to
``scan_en``, so every gated register shifts in shift mode. They gate each
rotator section on its valid bit, each state word on its write, the ring
registers on their valid bit and the top's buffers on their writes.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile is sized from cell area rather than cell count, because the scan
flip-flops of the row state and the rotator pipelines dominate. The plan
estimated about 3,500 um2 for about 4,500 scan flip-flops, 144 twenty-bit
adders and the row-state multiplexers. At 60% utilization and 2:3 width to
height that gives:

* core area 3,500 / 0.6 = 5,830 um2,
* width sqrt(5,830 x 2 / 3) = 62.3 um, height 1.5 x 62.3 = 93.5 um,
* rounded up to 63 x 95 um (5,985 um2), where 3,500 um2 sits at 58%.

The trial synthesis at 12 micro-rotations gave about 4,240 um2 of cells per
tile, which would fill the 63 x 95 um outline to about 71%. The outline is
therefore not taken from the estimate. It is fixed from the synthesis at the
chosen micro-rotation count by the same steps: the tile flow reports the
synthesized cell area, with the scan flip-flops that replace the plain ones,
and the core that this area fills to 60% at 2:3, and the tile's floorplan
settings round that core up to the placement grid.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - release
     - cells with scan
     - outline
     - run
   * - 1.2
     - 5,810.5 um2
     - 81.432 x 122.04 um, 59.8%
     - tile run T21
   * - 1.1
     - 7,152 um2
     - 89.208 x 133.92 um, 59.9%
     - tile run T9

Release 1.2's outline comes from the synthesis of tile run T21. The tile of
release 1.2, tile run T24, bars the HB cells and synthesizes to 5,822.5 um2
with scan, 59.9% of that core.

Data enters at the tile's west edge and leaves at its east edge. The
vectoring rotator sits in the west third, the rotation sections follow
eastward, the row state sits beside the Givens section, and the 136-bit ring
band runs along the north part of the tile on M6. Each tile must be legal in
both orientations N and MY.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - tile pins
     - edge (N)
     - notes
   * - ``chain_in_*``, ``ring_in_*``, ``scan_in[7:0]``, ``scan_en_in``
     - west
     - each into a register, except ``scan_en_in``
   * - ``chain_out_*``, ``ring_out_*``, ``scan_out[7:0]``, ``scan_en_out``
     - east
     - at the heights of the matching inputs
   * - ``clk``
     - south, middle
     - M5
   * - ``tile_id[3:0]``
     - south
     - tied in the top

Die
~~~

Tiles 0 to 7 run west to east in the north row. Tiles 8 to 15 run east to
west in the south row, mirrored (MY), so tile 8 sits under tile 7 and tile 15
under tile 0. Chain and ring pins thus meet at matching heights across every
channel. For a tile W um wide and H um high the die is:

* width 110 (top region) + 10 (channel to the tiles) + 8 W + 7 x 10
  (channels) + 10 (east margin) = 200 + 8 W,
* height 10 (south margin) + H + 10 (centre channel) + H + 5 (north
  margin) = 25 + 2 H,

which came to about 705 x 215 um for the planned 63 x 95 um tile. The top
flow derives the die from the fixed tile outline by these sums, rounded to
the routing track and placement grids: 851.472 x 269.19 um (229,208 um2)
for the tile of release 1.2 and of this design (top runs T27 and T30), and
913.68 x 292.95 um (267,663 um2) for release 1.1's (top run T25).

The channels between tiles are 10 um wide and hold no logic on the hops.
The south margin holds the clock trunk and the south spine, and the centre
channel the north spine. The east margin holds the far-end turn from tile 7
to tile 8, about H + 10 um of vertical wire per bit (the tile height and
the 10 um centre channel), with no cell in it.

Top region
~~~~~~~~~~

The top region takes the west 110 um, 23,650 um2 at the planned die height
of 215 um. Its eight SRAMs (16.72 x 84 um each, 11,236 um2 together) stand
in two rows of four. The columns are placed in back-to-back pairs, so each
macro's pin edge faces a logic strip, and the two rows take 168 um of the
height. About 12,400 um2 remain for the top's logic, which needs about
3,500 um2 at 60% (14,000 cells at the tile's mean cell area). The first
synthesis fixes the top's cell area.

The width is set by the SRAM columns rather than by the cells. The four
columns and their 2 um halos take 76.9 um, and each SRAM's pin edge must
face a strip of rows at least 10 um wide, three strips in all, so the
narrowest region is 98 um. At 110 um the rows hold 4,689.7 um2 of cells on
18,280.5 um2 (25.7%) at placement in top run T30 (26.0% in T27). A region of 98 um (top
run T29) filled them to 35.2% and met setup after global route, but after
routing it missed setup by 21.4 ps at sign-off on the paths from
``m_res_tready`` to the residual buffer's output stage, which spread over
the narrower strips. It would have saved 1.4% of the die. The region stays
110 um wide (Top runs, T28 and T29).

The stream collectors and the registers sit at the west edge beside their
pins. The sequencer and the ring and chain registers sit at the region's
east edge, beside tile 0 in the north and tile 15 in the south. Every port
is on the west edge, in this order from north to south: reference, receive,
registers with ``axil_clk``, residual, scan and resets. ``clk`` enters at the
southwest corner.

Clocking
--------

The top's clock tree is designed, not left to the stock tool. From the
``clk`` pin at the southwest corner a trunk runs east along the south
margin. A south spine in that margin taps the clock pins of tiles 8 to 15,
which face it. A riser in the channel at the middle of the array (between
tiles 3 and 4 in the north and 12 and 11 in the south) feeds a north spine in
the centre channel, which taps tiles 0 to 7 from below. Each spine is a
balanced binary tree with its buffers in the channels. The top's own
registers and the SRAM clocks hang on a branch balanced to the same arrival
as the tiles' flip-flops, since tile 0 and tile 15 hop to and from the top's
registers.

Insertion delay is the latest clock arrival at any flip-flop at SS with the
5% late derate. Skew is the spread of arrivals over the array's flip-flops
at each corner without derate, because the hop timing already judges the
variation.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - budget
     - value
     - limit
   * - ``clk`` pin to any tile's clock pin
     - 360 ps
     -
   * - tile clock pin to any flip-flop
     - 190 ps
     -
   * - insertion before derate
     - 550 ps
     -
   * - insertion with 5% late derate (550 x 1.05)
     - 578 ps
     - 595 ps
   * - tile clock pins, spread
     - 30 ps
     -
   * - skew inside one tile
     - 50 ps
     -
   * - skew over the array (30 + 50)
     - 80 ps
     - 100 ps
   * - top port registers from their mean arrival
     - 30 ps
     - 30 ps

A first budget of 380 + 200 ps gave 580 ps, which the late derate turns into
609 ps, above the limit. The budgets above leave 17 ps of insertion and 20 ps
of skew.

Port budgets count from the mean clock arrival at the port registers, and
the macro's timing model carries the insertion delay to the chip. The port
registers must therefore sit within 30 ps of their mean, not early on the
tree.

Tile clock tree
~~~~~~~~~~~~~~~

The tile's tree is built by a script of the tile flow, not by the tree
builder, so that every flip-flop is the same four cells from the ``clk``
pin. A root buffer at the centre of the tile drives one buffer for each
quarter, each quarter buffer drives about 16 branch buffers, and each branch
buffer drives up to eight clock gates. A gate drives its flip-flops
directly. Gates whose flip-flops are more than 24 or spread over more than
25 um are copied, each copy sharing the clock, enable and test enable of the
original, until every copy drives one such group. The flip-flops that no
gate serves hang in groups from buffers that take a gate's place. A gate
that arrives early gets small buffers at its clock input, one for each 30
ps of lead on the placement estimate, which reads the tree about 1.3 times
slower than extraction after routing.

The clock gates are ICGx4 and the tree's buffers BUFx24, BUFx12 and BUFx8,
all SLVT. Tile run T24, the tile of release 1.2, gave these figures after
routing, with sign-off's extraction, one corner a session and the
functional constraints. Skew here is the spread of the arrivals over all
flip-flops; sign-off's clock check, which gave 37.3 ps, judges it
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - figure, tile run T24
     - value
     - budget
   * - insertion, SS, late derate
     - 205.5 ps
     - 190 ps
   * - latest arrival, SS, no derate
     - 195.7 ps
     -
   * - spread of arrivals, SS, no derate
     - 47.2 ps
     - 50 ps
   * - spread of arrivals, FF, no derate
     - 31.1 ps
     - 50 ps
   * - clock slew at the flip-flops, TT
     - 55.7 ps
     - 60 ps

The tree has 392 clock gates, 85 tree buffers (16 of them stand-ins for
gates over ungated flip-flops) and no delay buffer. Skew and clock slew
meet their budgets. Insertion does not: 205.5 ps against 190 ps, where
tile run T13 gave 212.4 ps. The array's insertion, which flat timing
judges, stays within its limit (section Top clock tree).

Top clock tree
~~~~~~~~~~~~~~

The trunk, spines, riser and taps are BUFx16f and BUFx12 cells in SLVT. On
wires of the default width, M6 and M7 have about 12 ohm/um and a buffered
line at SS takes about 0.58 ps/um, which puts the farthest tile pin, about
1,000 um of wire from ``clk``, near 700 ps. The trunk and spines are
therefore routed at four times the minimum width on M6 and five times on
M7, with twice the spacing (the sign-off deck's rule M7.W.3 bars an even
multiple of the minimum width on M7). The extraction rules give each layer
one width, so the extracted trunk keeps about 13 ohm/um and gains through
the spacing alone: 0.10 fF/um, and a line of about 0.30 ps/um (top run
T25). The trunk has a BUFx16f every 170 um, each spine is a binary tree over
its eight taps with a repeater on branches longer than 200 um, and every
clock net routes on M5 to M7. The top's registers and SRAMs hang on register
trees behind delay lines that bring their mean arrival to the tile pins'
mean plus the middle of the tile's insertion as its Liberty gives it (119.0
to 164.8 ps at SS in tile run T24). The tree stage reads the trunk and the
register trees without derate, each with wire figures fitted to the
extraction of a routed top, and the ECO stage checks the balance on the
extracted wires, where it adds delay cells only to registers that are still
early.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure, flat timing
     - top run T30
     - top run T27
     - top run T25
     - limit
   * - insertion, SS, late derate
     - 553.6 ps
     - 550.9 ps
     - 573.9 ps
     - 595 ps
   * - skew over the array, SS, no derate
     - 61.7 ps
     - 58.0 ps
     - 76.6 ps
     - 100 ps
   * - skew over the array, FF, no derate
     - 68.4 ps
     - 70.7 ps
     - 95.8 ps
     - 100 ps

Top run T30 is the top of this design, T27 that of release 1.2 and T25
that of release 1.1. In T30 the tree stage put the tile clock pins at 345.1
to 352.9 ps and the latest flip-flop, now a top register, sits at 553.6 ps
with the late derate, so 41.4 ps of the limit are left. The
split between the levels follows from these figures rather than from the
first budget. In top run T27 the tree stage put the tile clock pins at
346.6 to 354.3 ps after ``clk`` at SS, on its fitted wire figures, and flat
timing put the latest flip-flop at 524.6 ps without derate, so the tiles
take about 170 to 178 ps of it (the tile alone, behind its SDC's driving
cell, 195.7 ps). The top's share is thus about 350 ps against its budget of
360 ps and the tile's about 175 ps against 190 ps, and 44.1 ps of the
limit are left, against 21.1 ps in T25. The shorter trunk of the smaller
array and the tree's balance at the tree stage (top run T26) made the
difference.

Tile routing
~~~~~~~~~~~~

Signals route on M2 to M6, with clock nets on M4 to M6, and the M6 straps
of the power grid run across the full width. The 136-bit ring band takes
its M6 pins at the north edge. After global route in tile run T24, the
router reports no overflow on any layer, with 41% of M2, 45% of M3, 12% of
M4, 6% of M5 and 3% of M6 in use, and the detailed router ends with no
violation (sign-off's routing check, tile run T24).

Timing budgets
--------------

Every hop, including the far-end turn, is one cycle from a launch register
behind a tile's east pins, through at most a buffer, the channel and at most
a buffer, to a capture register behind the next tile's west pins. The tiles
are closed separately, so each tile's SDC takes port delays from its own mean
register arrival:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - tile port delay
     - value
     - purpose
   * - input and output max
     - 570 ps
     - leaves 430 ps inside each tile (400 ps after its 30 ps uncertainty)
   * - output min
     - -40 ps
     - guarantees 40 ps of launch delay at FF
   * - input min
     - -10 ps
     - allows 10 ps of early data at the capture register

Setup at SS across a hop, flat:

* the launch and capture tiles use at most 400 + 400 = 800 ps,
* the flat uncertainty takes 30 ps and the clock pin spread up to 30 ps,
* 1,000 - 800 - 30 - 30 = 140 ps remain for the channel,
* a 10 um channel with two buffers takes about 30 ps, and the far-end turn
  adds up to 60 ps at SS, leaving at least 50 ps.

Hold at FF across a hop: the launch side guarantees 40 ps and the capture
side tolerates 10 ps of early data, so neighbouring tiles may differ by up to
50 ps in clock arrival against the 30 ps that the tree allows.

Every tile output is loaded in the tile's SDC with the far-end turn's net,
44 fF, the longest that any output drives (tile 7's east pins down to tile
8's, 144 um), and held to 150 ps of slew at its pin at SS. The turn's wire
adds about 170 ps of slew at its far end, and tile 8's pins stay under the
cells' 320 ps: 301.4 ps at worst in top run T25, behind outputs of at most
123.6 ps at the pin in tile run T17. In top run T30 no tile input pin is
over 304.5 ps (``make tile-pin-slew``, worst at tile 0's
``ring_in_data[15]``, which the top drives). The tile's flow places the buffer of each output at its pin
and sizes it for that load (BUFx5 in the routed tile, BUFx10 on
``chain_out_reset``); the short hops along the rows see the same drivers.

The top's hops to tile 0 and from tile 15 follow the same rules. Flat timing
across both levels, with the tiles' and the top's parasitics together, is
the judge, since the sign-off of the top times the tiles by their Liberty
alone.

The ports of the macro have the budgets of the interface description, from
the mean clock arrival at the port registers: 500 ps on the reference
stream, 400 ps on the receive stream, 450 ps on the residual stream and
800 ps on the register port, each way.

Power
-----

A tile uses M1 and M2 rails and M5 and M6 straps. Its M6 straps run across
the full width and are its supply pins, so a tile connects in either
orientation. The top meshes M8 and M9 over the whole die, drops through M7
to the tiles' M6 pins and to its own M5 and M6 grid, and has its supply pins
on M9. Signals in the tiles route on M1 to M6 and in the top up to M7.

The drops of the two levels add, so the 2% static drop per rail is split:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - share
     - limit
     - at 0.7 V
   * - inside a tile, M6 pins to cells
     - 1.0%
     - 7 mV
   * - in the top, M9 pins to the tiles' M6 pins and the top's cells
     - 1.0%
     - 7 mV

The top's IR analysis loads each tile instance with its own routed power
from the sustained workload, which the sign-off command takes by default for
a hardened block, and each SRAM with 4 mW (32 mW in all). The kit's
technology LEF gives no layer a sheet resistance, and its RC settings give
M8 and M9 none either, so the analysis takes M7's 0.401 ohm a square for
them. It feeds the mesh over the M9 pins along their whole length, so the
top's figure covers M8, M7, the vias and the lower grid, and M9 shows no
drop. The document Drop along the top's supply mesh bounds the mesh's own
drop and the sheet resistance of M8 at which the top's share would be
spent.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the primary flavour and is not restricted. SLVT is limited to 25% of
the cells of each tile and of the top, counted per level.

Cells and area
--------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - unit
     - estimated cells
   * - vectoring rotator (2 sections)
     - 5,000
   * - rotation unit (4 CORDIC pairs)
     - 9,500
   * - gain correction, forgetting, rounding
     - 3,000
   * - row state with read and write
     - 3,000
   * - ring stage, chain registers, control
     - 2,500
   * - tile total
     - 23,000
   * - top (collectors, residual unit, buffer, sequencer, registers)
     - 14,000
   * - macro (16 tiles and the top)
     - 382,000

The micro-rotation count moves the area most. The trial synthesis at the
planned 12 micro-rotations gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - estimated cells
     - trial synthesis, 12 micro-rotations
   * - tile
     - 23,000
     - about 31,400 (about 4,240 um2)
   * - macro (16 tiles and the top)
     - 382,000
     - about 516,000

``MICRO_ROTATIONS`` is therefore 10, the count nearest the plan within the
accepted range of 10 to 14. The synthesis at 10 micro-rotations fixes the
cell counts and areas of both levels, and the tile outline follows from it
(section Tile outline). The flow's synthesis, with timing-driven mapping,
the guard bits and the scan flip-flops, gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - cells at 10 micro-rotations
     - run
   * - tile, release 1.2
     - 58,397 (5,770 flip-flops, 5,822.5 um2 with scan)
     - tile run T24
   * - top
     - 30,876 (6,738 scan flip-flops)
     - top run T30
   * - macro (16 tiles and the top)
     - 965,228
     -
   * - top, release 1.2
     - 30,800 (6,680 scan flip-flops)
     - top run T27
   * - macro (16 tiles and the top), release 1.2
     - 965,152
     -
   * - tile, release 1.1
     - 54,008 (5,770 flip-flops, 7,152 um2 with scan)
     - tile run T9
   * - top, release 1.1
     - 31,021 (6,680 scan flip-flops)
     - top run T12
   * - macro (16 tiles and the top), release 1.1
     - 895,149
     -

The macro is therefore more than twice the planned size at the smallest
accepted micro-rotation count. The guard bits widen the words inside the
rotator sections by four bits. Release 1.1 mapped the tile with ABC's speed
script, whose timing-driven mapping added about 8% of the cells as buffers
(4,336 in T9). Release 1.2 maps it with ABC's area script and the xp and
x1p drives, in LVT and RVT only: more cells, each smaller, and 5,401.9 um2
of cells before scan against 6,731.3 um2 (Tile runs, T18 to T24).

Estimates
~~~~~~~~~

The SRAM model of the kit has a typical view only, so these figures rest on
it and are estimates: the SRAM access and setup times at SS and FF (timed
with a 10% derate), the top's paths to and from the SRAMs, the 4 mW per
SRAM, and the top's power and IR drop.

Arithmetic
----------

Formats
~~~~~~~

Samples and residuals are 16-bit two's complement I and Q, full scale 1.0
(Q1.15). Rotator words are 20 bits, Q6.14, range [-32, 32). Stored state
entries are 16 bits, Q6.10. A complex value on the chain is 40 bits, Q in
bits 39:20 and I in bits 19:0. A stored complex entry is 32 bits, Q in bits
31:16 and I in bits 15:0. The stored diagonal is real and non-negative, in
bits 15:0 of its entry, with bits 31:16 zero.

Inside each section (phase, magnitude, Givens and back-rotation) values
carry ``GUARD_BITS`` (4) fractional bits below the rotator word, Q6.18. A
value is widened to this inner format where it enters a section and rounded
back where it leaves, so the truncation of the shifts inside a section stays
far below the word's LSB.

In the rules below, ``>>>`` is an arithmetic shift right (floor), ``n`` is
``MICRO_ROTATIONS`` and ``g`` is ``GUARD_BITS``. Every intermediate is exact
in 25 bits, except the second members of the linear steps in freeze mode,
which need 27 bits in the magnitude section and 29 bits in the Givens
section. Where a value leaves a section (to the next section, to the chain
or to the state) it is rounded and saturated to its format, and any
saturation sets the snapshot's saturation flag.

Helpers
~~~~~~~

``rnd_in(s)``
  Input conversion of a 16-bit sample to Q6.14, rounding half away from zero:
  ``(s + (s >= 0 ? 1 : 0)) >>> 1``.

``sat20(v)``, ``sat16(v)``
  Clamp to [-2^19, 2^19 - 1] and [-2^15, 2^15 - 1].

``enter(v)``, ``enter_entry(e)``
  A Q6.14 value and a stored Q6.10 value in the inner format: ``v << g`` and
  ``e << (4 + g)``.

``leave(w)``, ``leave_entry(w)``
  An inner value to Q6.14 and to Q6.10, rounded half away from zero and
  saturated: ``sat20((w + 2^(g-1) - (w < 0 ? 1 : 0)) >>> g)`` and
  ``sat16((w + 2^(g+3) - (w < 0 ? 1 : 0)) >>> (g + 4))``.

``sh(v, s)``
  Every shifted term below. For s of 1 or more the term is rounded by the bit
  just below the cut, ``(v + 2^(s-1)) >>> s``, which equals
  ``(v >>> s) + v[s-1]``. For s = 0 it is v, and for s < 0 it is
  ``v << -s``.

``C(v)``
  Gain correction, a fixed shift-and-add close to 1/K (0.6072388 against
  0.6072533 for 10 micro-rotations; the same constant serves 10 to 14):
  ``sh(v,1) + sh(v,3) - sh(v,6) - sh(v,9) - sh(v,13) - sh(v,14)``.

``S_k(v)``
  Forgetting scale sqrt(1 - 2^-k) for k = 4 to 8:
  ``v - sh(v, k+1) - sh(v, 2k+3) - sh(v, 3k+4)``, where a term whose shift is
  19 + g (23) or more is dropped. The terms kept are shifts 5, 11 and 16 for
  k = 4, 6, 13 and 19 for k = 5, 7, 15 and 22 for k = 6, 8 and 17 for k = 7,
  and 9 and 19 for k = 8.

Circular micro-rotation step m with direction bit b on the pair (x, y)::

    b = 1:  (x, y) <- (x - sh(y, m), y + sh(x, m))
    b = 0:  (x, y) <- (x + sh(y, m), y - sh(x, m))

Linear step m with bit b (x is held)::

    b = 1:  y <- y + sh(x, m)
    b = 0:  y <- y - sh(x, m)

In vectoring, b is decided before step m as ``b = (y < 0)``. In rotation, b
is the recorded bit of the vectoring that the section follows.

The rounding bit of a term costs no adder. It enters the adder that takes
the term as its carry input (for a subtraction, its inverse replaces the
carry of the two's complement).

Update snapshot
~~~~~~~~~~~~~~~

The diagonal beat x_i = (I, Q) enters the vectoring rotator.

1. Phase section. ``(I, Q) = (C(enter(I)), C(enter(Q)))``. Quadrant code:
   ``q = 0`` if ``I >= 0``; otherwise ``q = 1`` if ``Q >= 0`` and ``q = 2``
   if ``Q < 0``. For q = 1, ``(I, Q) <- (Q, -I)``; for q = 2,
   ``(I, Q) <- (-Q, I)``. Then n circular vectoring steps on (I, Q), m = 0 to
   n-1, record bits sigma_0 .. sigma_{n-1}. The magnitude is
   ``mag = leave(I)``.
2. Magnitude section. ``a = C(S_k(enter_entry(r_ii)))``,
   ``b = C(enter(mag))``. n circular vectoring steps on (a, b) record bits
   tau_0 .. tau_{n-1}. The new diagonal is
   ``r_ii' = max(leave_entry(a), DIAGONAL_FLOOR)`` with
   ``DIAGONAL_FLOOR = 16`` (2^-6).

Every other beat of the snapshot enters the rotation unit.

3. Phase section (x and d beats). ``(I, Q) = (C(enter(I)), C(enter(Q)))``,
   the quadrant move for the recorded q, then n circular rotation steps with
   sigma. The output is ``u = (leave(I), leave(Q))``.
4. Givens section (x and d beats). The stored entry r = (rI, rQ) of the
   beat's slot is read. Two pairs, ``(C(S_k(enter_entry(rI))), C(enter(uI)))``
   and ``(C(S_k(enter_entry(rQ))), C(enter(uQ)))``, each take n circular
   rotation steps with tau. The first members give the new entry
   ``r' = (leave_entry(.), leave_entry(.))``; the second members give
   ``v = (leave(.), leave(.))``.
5. Back-rotation (x and d beats). ``(I, Q) = (C(enter(vI)), C(enter(vQ)))``.
   For q = 1, ``(I, Q) <- (-Q, I)``; for q = 2, ``(I, Q) <- (Q, -I)``. Then n
   circular rotation steps with the inverted bits ``1 - sigma_m``. The beat
   leaves as ``(leave(I), leave(Q))``.
6. The g beat (tile 0 takes ``g_0 = 2^14``, 1.0) skips the phase section and
   the back-rotation. Its Givens pair is ``(0, C(enter(g)))`` with the
   real-part tau steps; the second member leaves as ``leave(.)``, so
   ``g_{i+1} = c_i g_i``.

The magnitude and Givens sections have three leading stages for the freeze
steps below. In an update they pass their values unchanged and use no
direction bits, so both modes have the same pipeline.

Freeze snapshot
~~~~~~~~~~~~~~~

A freeze snapshot gives the a priori residual with the stored weights,
``d - W x``, and writes no state. Steps 1, 3 and 5 are as for an update. The
magnitude and Givens sections run in linear mode, with neither ``S_k`` nor
``C`` on their inputs, and take n + 3 steps, m = -3, -2, -1, 0 .. n-1. The
three leading steps shift left (``sh(x, -3) = x << 3``), so the quotient
reaches 16 rather than 2, which covers the transients and the snapshots that
follow a loud reference.

2. ``a = enter_entry(r_ii)``, ``b = enter(mag)``; n + 3 linear vectoring
   steps record tau_-3 .. tau_{n-1}. The quotient ``t = mag / r_ii``, in
   [0, 16) with a resolution of 2^-(n-1), is implied by the bits. If all
   n + 3 bits are 0 (every step subtracted) and the final ``b`` is not
   negative, the quotient has reached its limit and the saturation flag is
   set. Note that a row whose diagonal is at the floor, as after a clear,
   reaches the limit for any reference magnitude of 0.25 or more, and the
   flag is then set even though its zero entries leave the beats exact.
4. Pairs ``(enter_entry(rI), enter(uI))`` and ``(enter_entry(rQ), enter(uQ))``
   take n + 3 linear rotation steps with tau, so each second member becomes
   ``u - t r`` and leaves as ``v = leave(.)``. The first members are
   unchanged and not written.
6. The g beat passes the Givens section unchanged, since its first member is
   zero, so the cosine product stays 1.0.

Top conversions
~~~~~~~~~~~~~~~

Reference samples enter the chain as ``rnd_in(s)``. Receive samples enter as
``rnd_in(s)`` for a receive gain shift G = 0, and as ``s << (G - 1)`` for G = 1
to 5. The residual of port p is
``sat16((g_16 * a_p + h) >>> (13 + G))``, rounded half away from zero, where
``a_p`` is tile 15's d output, both factors Q6.14, and ``h`` is the half LSB
(``2^(12+G)`` for a non-negative product and ``2^(12+G) - 1`` for a negative
one). A residual that saturates sets the snapshot's saturation flag.

Precision
~~~~~~~~~

The figures below come from the reference model at ``MICRO_ROTATIONS`` = 10
and G = 0, and the model test named with each one requires it: a
cancellation (in dB) to within 0.5 dB, the other figures as bounds. A level is the
rms magnitude of one complex sample, with full scale at 1.0.

The 16 references are complex Gaussian at the stated level, and each port's
leakage d = L x uses the model tests' random matrix L (complex Gaussian
entries of variance 1/16). The figures hold for that draw of L, and another
draw moves them by several dB. The cancellation is the receive power over the
residual power. An update subband is measured over the last 200 of 800
update snapshots (``test_convergence``, ``test_convergence_level_dependence``)
and a freeze over 100 freeze snapshots that follow them
(``test_freeze_against_true_leakage``).

=======  ===  ======  ======
level    k    update  freeze
=======  ===  ======  ======
-9       4    42.3    41.5
-9       8    35.5    34.5
-29      4    32.3    23.5
-29      8    22.4    20.8
=======  ===  ======  ======

The freeze figure at k = 8 is set by the quotient's resolution of 2^-(n-1),
which is absolute. A trained quotient is close to 2^(-k/2), so at k = 8 only
about n - 5 of its bits count. At -29 dBFS the stored entries sit 20 dB
closer to their LSB, and a larger G moves them back (section Receive gain
shift).

In freeze, each residual of a trained subband lies within
2^-(n-1) times the sum over the tiles of the magnitude of its stored receive
term, plus 16 LSB per tile, of d - W x computed exactly from the stored
entries (``test_freeze_uses_stored_weights``).

A cleared subband in freeze returns d, with references at -9 dBFS and d at
-20 dBFS. The table gives the worst error of a rail in residual LSB and the
rms error in dBFS (``test_freeze_cleared_subband``). At G = 0 the rounding at
the 48 section boundaries dominates. From G = 2 on, the gain of the 32
circular rotations on the path sets the floor, since C is 2.4 x 10^-5 below
1/K, which leaves the error 62 dB below d.

===  =====  =====
G    worst  floor
===  =====  =====
0    15     -77.2
1    7      -82.5
2    6      -84.4
3    5      -83.7
4    6      -83.1
5    5      -82.7
===  =====  =====

With one real reference stream at -9 dBFS and d = x/2 on every port, the
stored weight r_0,16 / r_00 averages 0.5 within the bias below (in ppm), over 20,000
snapshots at k = 4 and 40,000 at k = 8 after the first 2,000
(``test_weight_bias``). The references are multiples of 4 LSB, so that x/2
and both conversions are exact. Floor shifts without guard bits gave +3,650
and +15,700 ppm. The ratio itself moves by about 0.15% rms at k = 4 and 0.25%
at k = 8 with the rounding of the stored entries.

===  ======
k    bias
===  ======
4    300
8    1500
===  ======

Chain beat
----------

=====================  =====  =============================================
field                  bits   meaning
=====================  =====  =============================================
``valid``              1      the beat carries a value
``first``              1      first beat of a snapshot at this hop
``kind``               2      0 = x (reference), 1 = d (receive), 2 = g
``subband``            4      subband of the snapshot
``update``             1      1 = update, 0 = freeze
``exponent``           4      forgetting exponent k (4 to 8)
``saturated``          1      a saturation has occurred in this snapshot
``data``               40     Q6.14 complex value, Q in 39:20, I in 19:0
``reset``              1      main-domain reset, one register per hop
=====================  =====  =============================================

Tile i receives x_i .. x_15, d_0 .. d_15 and (for i >= 1) g_i on consecutive
cycles, and sends x_{i+1} .. x_15, d_0 .. d_15 and g_{i+1} on consecutive
cycles, TILE_LATENCY cycles after the matching input beat. A tile ORs every
saturation of the snapshot into the flag of its g beat, and each beat's own
saturations into that beat.

State slots
-----------

Slot s of a tile's row state holds the entry of global column s: x_j at slot
j and d_m at slot 16 + m. Tile i uses slots i (the diagonal) to 31; slots
below i are unused and kept at zero by the clear rule. Slot s lies in word
``s / 4`` at bits ``32 (s % 4) + 31 : 32 (s % 4)``.

State ring word
---------------

==========  =====  ===================================================
field       bits   meaning
==========  =====  ===================================================
``valid``   1      the slot carries a word
``tile``    4      the tile whose state word is swapped
``word``    3      state word index w
``data``    128    payload: entries 4w to 4w+3
==========  =====  ===================================================

Saturation limit
----------------

Stored entries are Q6.10 and saturate at 32. For a reference stream of
steady magnitude ``abs(x)`` the diagonal tends to ``2^(k/2) * abs(x)``,
because the sum of lambda^n is 2^k. No entry of R exceeds the root of its
stream's weighted energy, which has the same bound. A reference sample
reaches at most sqrt(2) (I = Q = -1), so the diagonal stays below
16 x 1.414 = 22.6 at k = 8 and R never saturates.

The projected receive terms set the limit. Receive samples enter the chain
multiplied by 2^G, so when a port's leakage d = w x_0 comes from one stream,
the term in tile 0 tends to ``r_00 * 2^G * w``, of magnitude
``2^(k/2 + G) * abs(d)``. Leakage spread over several streams gives smaller
terms, since their squares add up to the same total, so one stream is the
worst case. A rail saturates when its share of the term reaches 32, so the
receive magnitude must stay below::

    abs(d) = 2^(5 - k/2 - G)

for leakage that lies on a rail in tile 0's frame, and up to sqrt(2) times
more at 45 degrees. From a cleared load the term grows as
``sqrt(1 - lambda^n)`` after n updates, so a receive level a factor ``a``
above the limit raises the flag after about ``-2^k * ln(1 - 1/a^2)``
snapshots.

The limit in dBFS, with full scale at a magnitude of 1.0. A dash marks a
limit that no complex sample reaches. The largest complex sample lies
within 0.001 dB of the two limits shown as +3.0.

=====  ======  ======  ======  ======  ======  ======
k      G = 0   G = 1   G = 2   G = 3   G = 4   G = 5
=====  ======  ======  ======  ======  ======  ======
4      -       -       -       0.0     -6.0    -12.0
5      -       -       +3.0    -3.0    -9.0    -15.1
6      -       -       0.0     -6.0    -12.0   -18.1
7      -       +3.0    -3.0    -9.0    -15.1   -21.1
8      -       0.0     -6.0    -12.0   -18.1   -24.1
=====  ======  ======  ======  ======  ======  ======

At G = 0 no receive level reaches the limit for any k, and the gain shift
trades this margin for the learning floor of section Receive gain shift.

The testbench checks both sides at k = 8 and G = 1, with x_0 of constant
magnitude and d_p in phase with x_0, so that the terms lie on the I rail:

=====================================  ===========  ================  ==================
receive level                          abs(d)       term tends to     flag
=====================================  ===========  ================  ==================
0.7 of full scale                      0.70         22.4              never
full-scale complex (I, Q = +-32767)    1.414        45.3              from snapshot 179
=====================================  ===========  ================  ==================

At 10 micro-rotations the model gives a largest stored term of 22.1 after
1,500 snapshots at 0.7 and raises the flag at snapshot 179 at full scale. A bench that cannot run
several hundred snapshots uses k = 4 and G = 4 (limit 0.5) with the same
ratios, 0.35 and 0.7, where the flag rises at snapshot 12.
