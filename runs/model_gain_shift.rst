Learning floor of the receive gain shift
========================================

This run of the reference model decided the statement of the learning floor
in the specification's section Receive gain shift. The model is
``model/sic_model.py`` at 10 micro-rotations, unchanged by this work. The
test is ``test_gain_shift`` in ``model/test_model.py``, which trains one
subband for 1,200 update snapshots at k = 8 with 16 complex Gaussian
references at -9 dBFS and the test's leakage matrix scaled to -48 dBFS
(seed 50), and then measures 100 freeze snapshots (seed 51), at G = 0 and at
G = 4. The whole suite runs with ``make model-test``, outside CI.

Failing run
-----------

The test was run alone, from the repository root, by importing
``model/test_model.py`` in Python 3 and calling ``test_gain_shift``. Its
expectation was that leakage 6 dB below the stated floor is not learned
(freeze cancellation below 3 dB at G = 0)::

   k=8, -48 dBFS, G=0: freeze 8.3 dB, update 8.6 dB
   k=8, -48 dBFS, G=4: freeze 26.6 dB, update 27.0 dB
   AssertionError: leakage at -48 dBFS learned with G=0 (8.3 dB); the learning floor of the section Receive gain shift is a mean level, and larger samples still move the stored terms

``make model-test`` ended with::

   FAIL test_gain_shift: leakage at -48 dBFS learned with G=0 (8.3 dB); the learning floor ...
   failed: test_gain_shift
   15 passed, 1 failed

Diagnosis
---------

The section said that leakage is learned only above
``2^(k/2 - 11 - G)`` (-42.1 dBFS at k = 8 and G = 0), because one update
moves a receive term by less than half a Q6.10 LSB below that level. The
level is right as the point where the rms move is half an LSB, but the
statement that nothing is learned below it is not. The move of one rail is
the Givens sine ``abs(x) / r`` times a Gaussian receive rail, and with
``abs(x)^2`` exponentially distributed that product is a Laplace variable
with the scale ``2^(G - k/2) * abs(u) / 2``. A rail then moves in a fraction
``exp(-2F / abs(u))`` of the updates, 1.8% at 6 dB below F, and the
rounding passes the learning at ``(2F / abs(u)) / sinh(2F / abs(u))`` of its
unrounded rate, 0.15 at 6 dB below F. The forgetting part of a small term is
itself below half an LSB, so a term holds between moves and does not decay.
The input rounding and the section boundaries round at 2^-14, far below F,
and give no dither. After a clear the sine is larger while r grows as
sqrt(1 - lambda^n), which learns leakage below F in the first snapshots.

Diagnostic runs confirmed each step. They reuse the test's stimulus and
change only the named parameter: the fraction of moved rails of tile 0's
receive terms over snapshots 600 to 1,199, against ``exp(-2F / abs(d))``
with the measured port levels and no growth factor, and the freeze
cancellation after a given number of update snapshots::

   level -48.0 G=0: tile 0 move fraction measured 0.0164, predicted 0.0153, ratio 1.07
   level -42.0 G=0: tile 0 move fraction measured 0.1115, predicted 0.1130, ratio 0.99
   level -36.0 G=0: tile 0 move fraction measured 0.3373, predicted 0.3266, ratio 1.03
   level -48.0 G=4: tile 0 move fraction measured 0.7595, predicted 0.7527, ratio 1.01
   level -66.0 G=4: tile 0 move fraction measured 0.1131, predicted 0.1153, ratio 0.98
   G=0 level -48.0: after 128 snapshots freeze 9.7 dB
   G=0 level -48.0: after 1200 snapshots freeze 8.3 dB
   G=0 level -48.0: after 9600 snapshots freeze 5.5 dB
   k=8 G=4 level -72.0: L/F 0.514, freeze 8.1 dB
   k=6 G=0 level -54.0: L/F 0.511, freeze 3.9 dB
   k=4 G=0 level -60.0: L/F 0.512, freeze -2.6 dB

The move fraction follows the Laplace law within 7% from 6 dB below F to
18 dB above it. At 12 dB below F (-54 dBFS, G = 0) the run gave 0.0007
against 0.0004, which rests on about 13 moves. G = 4 at -72 dBFS repeats G = 0 at -48 dBFS within 0.2 dB,
so F moves by 6 dB per step of G. At G = 0 and k = 8 the freeze
cancellation falls smoothly with the level (11.4 dB at -42 dBFS, 8.3 dB at
-48, 3.5 dB at -54, 0.5 dB at -60). At -48 dBFS it peaks after the clear and
then falls slowly, and 6 dB below F at k = 4 the residual is 2.6 dB above the
receive power.

Fix
---

The section Receive gain shift now derives F as the mean learning level,
gives the move fraction and the learning rate with a table of the
transition, and states that leakage below F is learned in part, falls
slowly over long runs and can be made worse at small k. It quotes the
test's figures in a table. The test keeps its inputs. It now requires the
freeze cancellation of both runs within 0.5 dB of that table, leakage 6 dB
below F at G = 0 to be cancelled by more than 3 dB and by less than at
G = 4, and the move fraction of tile 0 over the last 600 update snapshots
to lie within a factor of 1.25 of ``exp(-2F sqrt(1 - lambda^n) / abs(d))``.
The last check places F within about 0.5 dB. The row ``model_gain_shift`` is
removed from ``signoff/pending``.

Result
------

::

   k=8, -48 dBFS, G=0: freeze 8.3 dB (specified 8.3 dB), update 8.6 dB, tile 0 moves 0.0164 against exp(-2F/|d|) 0.0167
   k=8, -48 dBFS, G=4: freeze 26.6 dB (specified 26.6 dB), update 27.0 dB, tile 0 moves 0.7595 against exp(-2F/|d|) 0.7577
   16 passed, 0 failed

=============================  ==========================  ==========================
test_gain_shift                before                      after
=============================  ==========================  ==========================
statement                      sharp floor at F            mean level F, about 18 dB
                                                           transition
expectation at G = 0           below 3 dB                  8.3 dB within 0.5 dB,
                                                           above 3 dB, below G = 4
freeze at G = 0, -48 dBFS      8.3 dB                      8.3 dB
freeze at G = 4, -48 dBFS      26.6 dB                     26.6 dB
tile 0 moves, G = 0            not checked                 0.0164 against 0.0167
tile 0 moves, G = 4            not checked                 0.7595 against 0.7577
verdict                        FAIL                        ok
suite                          15 passed, 1 failed         16 passed, 0 failed
=============================  ==========================  ==========================

The new checks were seen to fail on bad inputs. With F moved up by 6 dB the
move check fails (0.0164 against 0.0004, 37.7 times), and with F moved down
by 6 dB -48 dBFS no longer lies between F at G = 0 and G = 4. With F moved
by 1 dB either way the move check fails at 1.56 and 0.65 times. With the
table's figure at G = 0 set to 2.0 dB the figure check fails.

Not checked
-----------

The diagnostic runs are not part of the suite, and the long-run and small-k
figures above rest on them alone. The decline of the cancellation over long
runs and its level at small k are explained only in outline (random whole-LSB
moves against a restoring rate reduced by the rounding), not derived to a
figure. The move law is checked in tile 0 only, and later tiles, whose
receive beat is smaller, are not compared with it. Nothing was run on the
RTL or the testbench for this change.
