Shinyanga-SIC specification
===========================

.. This file is being written section by section. The arithmetic and the
   formats below are fixed; the other sections follow.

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

In the rules below, ``>>>`` is an arithmetic shift right (floor), ``n`` is
``MICRO_ROTATIONS`` and every intermediate is exact in 22 bits. Where a value
leaves a section (to the next section, to the chain or to the state) it is
saturated to its format, and any saturation sets the snapshot's saturation
flag.

Helpers
~~~~~~~

``rnd_in(s)``
  Input conversion of a 16-bit sample to Q6.14, rounding half away from zero:
  ``(s + (s >= 0 ? 1 : 0)) >>> 1``.

``sat20(v)``, ``sat16(v)``
  Clamp to [-2^19, 2^19 - 1] and [-2^15, 2^15 - 1].

``rnd16(v)``
  Q6.14 to Q6.10, half away from zero: ``sat16((v + (v >= 0 ? 8 : 7)) >>> 4)``.

``C(v)``
  Gain correction, a fixed shift-and-add close to 1/K (0.6072388 against
  0.6072529 for 12 micro-rotations; the same constant serves 10 to 14):
  ``(v>>>1) + (v>>>3) - (v>>>6) - (v>>>9) - (v>>>13) - (v>>>14)``.

``S_k(v)``
  Forgetting scale sqrt(1 - 2^-k) for k = 4 to 8:
  ``v - (v>>>(k+1)) - (v>>>(2k+3)) - (v>>>(3k+4))``, where a term whose
  shift is 19 or more is dropped (taken as zero).

``widen(e)``
  A 16-bit stored value to Q6.14: ``e << 4``.

Circular micro-rotation step m with direction bit b on the pair (x, y)::

    b = 1:  (x, y) <- (x - (y >>> m), y + (x >>> m))
    b = 0:  (x, y) <- (x + (y >>> m), y - (x >>> m))

Linear step m with bit b (x is held)::

    b = 1:  y <- y + (x >>> m)
    b = 0:  y <- y - (x >>> m)

In vectoring, b is decided before step m as ``b = (y < 0)``. In rotation, b
is the recorded bit of the vectoring that the section follows.

Update snapshot
~~~~~~~~~~~~~~~

The diagonal beat x_i = (I, Q) enters the vectoring rotator.

1. Phase section. ``(I, Q) = (C(I), C(Q))``. Quadrant code: ``q = 0`` if
   ``I >= 0``; otherwise ``q = 1`` if ``Q >= 0`` and ``q = 2`` if ``Q < 0``.
   For q = 1, ``(I, Q) <- (Q, -I)``; for q = 2, ``(I, Q) <- (-Q, I)``. Then
   n circular vectoring steps on (I, Q), m = 0 to n-1, record bits
   sigma_0 .. sigma_{n-1}. The magnitude is ``mag = sat20(I)``.
2. Magnitude section. ``a = C(S_k(widen(r_ii)))``, ``b = C(mag)``. n circular
   vectoring steps on (a, b) record bits tau_0 .. tau_{n-1}. The new diagonal
   is ``r_ii' = max(rnd16(a), DIAGONAL_FLOOR)`` with ``DIAGONAL_FLOOR = 16``
   (2^-6).

Every other beat of the snapshot enters the rotation unit.

3. Phase section (x and d beats). ``(I, Q) = (C(I), C(Q))``, the quadrant move
   for the recorded q, then n circular rotation steps with sigma. The output
   is ``u = (sat20(I), sat20(Q))``.
4. Givens section (x and d beats). The stored entry r = (rI, rQ) of the beat's
   slot is read. Two pairs, ``(C(S_k(widen(rI))), C(uI))`` and
   ``(C(S_k(widen(rQ))), C(uQ))``, each take n circular rotation steps with
   tau. The first members give the new entry ``r' = (rnd16(.), rnd16(.))``;
   the second members give ``v = (sat20(.), sat20(.))``.
5. Back-rotation (x and d beats). ``(I, Q) = (C(vI), C(vQ))``. For q = 1,
   ``(I, Q) <- (-Q, I)``; for q = 2, ``(I, Q) <- (Q, -I)``. Then n circular
   rotation steps with the inverted bits ``1 - sigma_m``. The beat leaves as
   ``(sat20(I), sat20(Q))``.
6. The g beat (tile 0 takes ``g_0 = 2^14``, 1.0) skips the phase section and
   the back-rotation. Its Givens pair is ``(0, C(g))`` with the real-part tau
   steps; the second member leaves as ``sat20(.)``, so ``g_{i+1} = c_i g_i``.

Freeze snapshot
~~~~~~~~~~~~~~~

A freeze snapshot gives the a priori residual with the stored weights,
``d - W x``, and writes no state. Steps 1, 3 and 5 are as for an update. The
magnitude and Givens sections run in linear mode, with neither ``S_k`` nor
``C`` on their inputs:

2. ``a = widen(r_ii)``, ``b = mag``; n linear vectoring steps record tau. The
   quotient ``t = mag / r_ii`` is implied by the bits. If the final ``b`` is
   greater than ``a >>> (n - 2)`` the quotient has reached its limit of 2 and
   the saturation flag is set.
4. Pairs ``(widen(rI), uI)`` and ``(widen(rQ), uQ)`` take n linear rotation
   steps with tau, so each second member becomes ``u - t r``; the first
   members are unchanged and not written.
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
