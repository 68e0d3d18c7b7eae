Tile runs
=========

The tile ``sic_tile`` is hardened once with OpenROAD-flow-scripts on ASAP7
and placed 16 times in the top. ``make tile-place`` takes it through
synthesis, floorplan, global placement, buffering and legalization, then
runs the flow checks and the floorplan rules and reports timing at
placement. Each stage reruns only when the content of its inputs changes
(``build/flow/sic_tile/*.sha``). Timing at placement uses the functional
constraints at the slow corner with placement parasitics, ideal clocks, 5%
OCV and 30 ps of setup uncertainty. Hold is repaired only after clock tree
synthesis, so the hold column shows the unrepaired figure at the fast corner
up to T9.

``make tile-cts``, ``tile-grt`` and ``tile-route`` continue from the placed
tile. Their runs are made in a build folder of their own (``TILE_WORK``),
because the top flow reads the tile's placed database from the default one.
From T10 on, the figures are taken with propagated clocks at the end of the
stage named in the table: WNS and TNS at SS, hold at FF, both with the
functional constraints, and the overflow is that of the global router. For
a routed tile they are sign-off's, from its own extraction, and DRC is the
detailed router's violation count.

Runs
----

The figures of every run are in the run table of the document Runs, and the
sections below record the runs that decided something.

The stub is a throwaway module with the tile's ports, a 12-stage rotator and
eight gated state words, kept under ``build/`` while the RTL was written. Its
rows are flow development only. Overflow is the global placer's final
density overflow. DRC needs routing and is not run yet.

Area and power of tile run T17 by unit
--------------------------------------

This is the starting point of the cost-down that follows. ``make
tile-breakdown`` reads the routed netlist of run T17, the cell sizes of the
library's LEF and the instance power of the tile's sign-off run with
``--record`` (sustained workload at TT, tile 0's activity). Flip-flops and
clock gates keep their hierarchical names and so their unit. Every other
cell takes the unit of most of its loads, and the clock tree's buffers form
a unit of their own. The rotation unit is the phase section, the Givens
section without its gain correction, and the back-rotation. The script's
totals equal sign-off's, 7,330.7 um2 and 20.845 mW.

==============================  ======  ========  =====  ======  =====
unit                            cells   area um2  share  mW      share
==============================  ======  ========  =====  ======  =====
rotation unit                   33,959  4,610.6   62.9%  14.201  68.1%
gain correction and forgetting  6,590   788.6     10.8%  2.290   11.0%
row state                       3,868   696.4     9.5%   0.820   3.9%
vectoring rotator               5,008   651.5     8.9%   0.663   3.2%
ring and chain registers        4,546   528.3     7.2%   1.058   5.1%
control                         409     34.7      0.5%   0.277   1.3%
clock tree buffers              95      20.6      0.3%   1.535   7.4%
==============================  ======  ========  =====  ======  =====

By cell, the scan flip-flops hold 28.7% of the area and the XNOR2x2 cells of
the adders 14.6%. Every flop is an SDFHx1, and no logic cell is below its x1
or x2 drive, because the platform's list of cells not to use bars the xp and
x1p drives.

===========  =====  ========  =====  =====
cell         count  area um2  share  mW
===========  =====  ========  =====  =====
SDFHx1       5,770  2,103.2   28.7%  7.619
XNOR2x2      6,653  1,067.0   14.6%  2.350
AO21x1       4,889  427.7     5.8%   0.778
OA21x2       3,126  319.0     4.4%   0.675
XOR2x2       1,763  282.7     3.9%   0.612
BUFx2        3,792  276.4     3.8%   1.001
OA211x2      2,280  265.9     3.6%   0.407
NAND2x1      2,873  251.3     3.4%   0.254
MAJx2        1,846  242.2     3.3%   0.638
OR3x1        2,671  233.7     3.2%   0.241
INVx1        5,062  221.4     3.0%   0.714
ICGx4        430    131.7     1.8%   1.507
===========  =====  ========  =====  =====

By power group, combinational cells draw 10.131 mW, flip-flops 7.603 mW,
the clock tree (gates and buffers) 3.021 mW and leakage 0.090 mW, within
0.05 mW of sign-off's own split. The flip-flops of the Givens section,
phase section and back-rotation draw 1.3 uW each against 0.3 uW for a row
state flip-flop, because at tile 0's activity their stage gates open on
nearly every cycle. Clock gating of those stages therefore saves nothing on
this workload. Leakage is under 0.5%, so threshold swaps recover little.
The 64 branch buffers (BUFx12) draw 1.10 mW, most of it in the 430 gate
clock pins of 2.19 fF each that they drive.

Hold buffers of the tile
------------------------

The routed tile of run T14 carries 2,779 hold buffers (2,778
``BUFx2_ASAP7_75t_R`` and one ``BUFx8_ASAP7_75t_R``), 202.7 um2 or 2.8% of
its cell area, and 44,464 cells over the array. Timing repair added all of
them at the 15 ps margin of ``flow/tile/config.mk`` and named them
``holdN``. It added 2,724 in functional repair after the clock tree, 6 in
shift repair and 49 at global route, and the ECO stage adds none. The script
``scripts/hold_buffer_classes.tcl`` reads ``6_final.odb`` with its SPEF in
each corner and the functional and shift constraints, groups the buffers
into 2,231 chains and follows each chain to every endpoint it reaches at FF.
A chain is counted under the endpoint whose path through it has the least
slack once the buffers are taken off (103 chains also reach endpoints of
another class). The session reads the same worst hold as sign-off, +9.5 ps
in both modes. It takes 6 minutes on two threads::

   HOLD_SLOW_LIBS="$(make -s -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/tile/config.mk print-SLOW_LIB_FILES | cut -d: -f2)" \
   HOLD_FAST_LIBS="$(make -s -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/tile/config.mk print-FAST_LIB_FILES | cut -d: -f2)" \
   openroad -threads 2 -no_splash -no_init -exit scripts/hold_buffer_classes.tcl

A scan hop is an SI pin fed by a flip-flop. A delay line is a D pin fed by a
flip-flop through buffers and inverters only, here the kind, first, update
and saturation flags that travel with each beat through the rotator stages.
No chain protects a D pin fed from a state read. The row state's words
appear only as scan hops (770 of the 1,489 scan hop chains), because their
flip-flops stand side by side in the chains. Two of the three scan enable
buffers sit ahead of the port buffer of ``scan_en_in``, so every SE pin is
behind them, and the third drives a branch of 42 SE pins. Endpoints are
counted under the class of their own worst path through a chain.

========================  =======  ========  =========  ===============  =======  ===========  ===========================
class                     buffers  area um2  endpoints  hold at FF,      without  failing      buffers at a margin
                                                        func / shift     buffers  at 8 / 0 ps  of 0 / 5 / 10 / 15 ps
========================  =======  ========  =========  ===============  =======  ===========  ===========================
scan hops                 1,589    115.84    1,547      +12.6 / +12.6    -20.7    93 / 8       98 / 243 / 821 / 1,645
ring inputs (ring_in)     512      37.32     135        +12.8 / +13.2    -35.2    135 / 135    389 / 468 / 497 / 581
output ports              290      21.14     175        +15.6 / +15.2    -14.2    123 / 2      120 / 143 / 256 / 301
chain inputs (chain_in)   271      19.76     55         +19.7 / +20.0    -38.2    55 / 55      174 / 187 / 226 / 231
delay lines               50       3.65      79         +16.8 / +16.8    -3.6     1 / 0        0 / 1 / 20 / 51
scan inputs (scan_in)     39       2.84      8          +13.6 / +13.9    -38.4    8 / 8        27 / 31 / 34 / 38
tile_id inputs            24       1.75      4          +26.0 / +26.3    -41.7    4 / 4        16 / 20 / 20 / 20
scan enable (scan_en_in)  3        0.32      6,197      untimed / +26.8  -19.9    42 / 22      2 / 3 / 3 / 4
other logic               1        0.07      28         +20.7 / +20.7    +5.4     0 / 0        0 / 0 / 1 / 1
all                       2,779    202.69                                                      826 / 1,096 / 1,878 / 2,872
========================  =======  ========  =========  ===============  =======  ===========  ===========================

The buffers, areas, endpoints and the hold with buffers are measured on the
extracted tile, with the constraints' 8 ps of hold uncertainty. The rest is
an estimate. The slack without buffers takes the arrival difference across
each hold chain on the path off that path, at FF, and ignores the wire and
driver load that would change. The failing counts are of endpoints below 0
with the 8 ps and with no uncertainty. The buffers for a margin are the
margin less that slack, in whole buffers of 11.6 ps (the median delay of one
hold buffer at FF), for each path that a chain protects. At 15 ps this gives
2,872 against the 2,779 placed, so the estimate runs about 3% high.

The input and output classes, 1,139 buffers, are set by the tile's own hop
budget (input delay -10 ps, output delay -40 ps at the minimum) and not by
the margin. Every input endpoint fails without its buffers even with no
uncertainty, and a margin of 0 ps would still need about 730 buffers in
these classes. They also carry the hop from the top into tile 0 in flat
timing. In top run T18 its worst paths, +6.2 ps into
``u_ring.swap_data[86]`` and +6.9 ps into
``u_chain_input.diagonal_data[16]``, run through 44.4 and 53.1 ps of tile
0's hold buffers. The tile alone gives these endpoints +23.8 and +25.3 ps,
so the top's launch reaches tile 0 about 18 ps earlier than the tile's input
delay assumes. One buffer fewer on either path (11.6 ps), with the top as
built, would fail that hop. The worst hop between tiles, +67.4 ps (tile 11
to tile 12, into ``scan_in[5]``), carries 45.8 ps of tile 12's hold buffers
and would keep about +21.6 ps without them.

The scan hops, delay lines and other logic, 1,640 buffers, are there
mostly for the margin. Without them 94 endpoints fail at 8 ps and 8 at 0
ps (worst -20.7 ps, ``u_vectoring.g_stage[21].update_q`` to ``valid_q``).
The margin covers the difference between the flow's parasitics and the
extraction. Repair closed global route at +15.0 ps at FF, while the
extracted tile reads +9.5 ps, and 201 endpoints that have no hold buffer
read below 15 ps (2 below 10 ps). If the extraction takes the same 5.5 ps,
a margin of 10 ps leaves about +4.5 ps at sign-off and 5 ps about -0.5 ps.
Flat timing of top run T18 read +9.5 ps inside the tiles, the same as the
tile alone, so the 4 to 6 ps that the sign-off command's closing notes
give for flat timing did not appear here.

The 15 ps margin is needed, and it stays. A margin of 10 ps would save about
1,000 buffers a tile (72 um2, 1% of the cell area, and 16,000 cells over the
array), about 820 of them on scan hops. It would leave +4.5 ps at sign-off
and nothing for a flat difference, and it can take a buffer off the inputs
behind the +6.2 ps hop into tile 0. A smaller margin for scan hops alone
would need a repair step of its own, which the flow does not have. Hold at
SS, the hops between tiles with fewer buffers and a rebuild at a lower
margin were not run. The top reads the tile's Liberty, and whether its own
repair would then take up the hop into tile 0 is open.

T16 and T17: output drive for the far-end turn
----------------------------------------------

T16 (26819d5) gave every tile output the turn's load and a slew limit at
the pin, in both SDCs::

   set_load 44 $tile_outputs
   set_max_transition 150 $tile_outputs

The 150 ps come from top run T24: behind a BUFx2, whose table gives about
258 ps into 44 fF at SS, tile 8's pins read up to 401 ps, so the turn's
wire adds about 140 ps, and an output at 150 ps at the pin stays under the
cells' 320 ps at the far end. The flow's ``repair_design`` found the 152
output nets over the limit after placement, inserted 110 buffers on them
and still left the outputs behind BUFx3 and BUFx5 cells placed inside the
tile. Read at global route with the flow's parasitics, 151 of the 200
outputs were over 150 ps, ``chain_out_data[0]`` at 251.7 ps at the pin and
219.9 ps at its buffer's output, so the wire from the buffer to the pin
carried a good part of it. T16 was stopped in detailed route.

T17 (bf7ac62) adds a step, ``flow/tile/output_drive.tcl``, after the
buffering of placement and again after the tree's repair. It takes the
buffer that drives each output port, places it at the port's pin (after
placement only; detailed placement then legalizes it) and gives it the
weakest drive of its threshold voltage that brings the pin under 130 ps,
13% under the SDC's limit. From the stage logs::

   output drive: 200 ports, 200 buffers placed at their pins, 150 resized, worst slew 116.8 ps at scan_out[5]
   output drive: 200 ports, 0 buffers placed at their pins, 0 resized, worst slew 118.0 ps at chain_out_subband[0]

The routed tile drives 199 outputs through BUFx5 and ``chain_out_reset``
through BUFx10; read in a session on ``6_final.odb`` with its SPEF at SS,
the worst output pin is ``ring_out_data[19]`` at 123.6 ps. The ECO stage
swapped three fanout buffers to SLVT (load slews of 304.3 to 328.1 ps with
the extracted wires). ``signoff run signoff/sic_tile.toml --record`` (4
jobs, 30 min) on T17::

   SIGNOFF PASS sic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=7330.7 wire_length_um=1.9945e+05 power_mw=20.845 period_ns=1 setup_slack_ns=0.013336 hold_slack_ns=0.012054 ...

Against T14: setup +13.3 ps (+14.0), hold +12.1 ps (+9.5), power 20.845 mW
(20.609), cell area 7,330.7 um2 (7,339). Electrical passed 13 of 13 items,
the SDC's 150 ps at the output pins included; the worst pin in the tile is
``_85319_/A1`` at 0.301 ns against 0.32 ns at SS. The output paths keep
their budget: at SS the worst setup to an output is +158.8 ps
(``chain_out_reset``) and at the slow corner's hold +83.7 ps
(``scan_out[7]``), read in the same session.

T15 (trial): output buffers sized for the far-end turn
------------------------------------------------------

The top's own check ``make tile-pin-slew`` finds 84 of tile 8's input pins
over the cells' 320 ps at SS in top run T24, worst ``chain_in_data[7]`` at
401.2 ps (Top runs, T23 and T24). The net from tile 7's output carries
44.2 fF, 37.3 fF of it wire over 144 um, while every tile output leaves
through a BUFx2 that the tile's SDC sizes for ``set_load 4``.

T15 tried, in a separate clone and without a commit, one more line in the
tile's functional and shift SDCs, ``set_load 44`` on ``chain_out_*``,
``ring_out_*`` and ``scan_out[*]``, and ran ``make tile-place`` (8 min)::

   slow   setup WNS     26.1 ps  TNS        0.0 ps
   Design area 7042 um^2 60% utilization.

The placement's repair then gave the outputs stronger buffers: of the 136
ring outputs 87 became BUFx3 and 49 BUFx5, the chain outputs BUFx3 (and
``chain_out_reset`` BUFx10), while the eight ``scan_out`` pins kept BUFx2,
as did ``scan_en_out``, which had no added load. With the load lumped at
the pin, the repair sees no wire resistance, so it sizes for delay rather
than for the far end's slew. Whether BUFx3 and BUFx5 bring tile 8's pins
under 320 ps needs the tile rebuilt to its views and the top routed on
them, which was not run. Two further points bear on the fix: the tile's
sign-off configuration gives every port a load of 4 fF (``load_ff = 4``
under ``[[timing.port]]``), which has to follow the SDC; and a slew limit
on the input pins of the tile's Liberty would let the top's sign-off judge
these pins itself.

T14: final stage, ECO and the full sign-off run
-----------------------------------------------

T14 is T13's flow rebuilt from a clean build folder at 6dcf0df, with two
stages added after detailed route: ``make tile-eco`` and ``make tile-final``
(database, netlist, SPEF and GDS). It repeated T13 to the picosecond:
global route at 0 overflow, detailed route with 0 violations in 15.6 min,
and sign-off's first full run on the routed tile (at e5c785c) found the same
slew miss and a gate-level miss::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 12 pins over; worst _87011_/A2 0.3221 ns (at most 0.32)
   FAIL  gatesim      0 of 22 items passed
         fail synth/test=workload: fails from ones: %Error: sic_chain_feeder.sv:109:
         Assertion failed in sic_top_tb.dut.u_feeder

The 12 pins are the loads of two nets of 32 loads each, driven by the
fanout buffers ``fanout7043`` and ``fanout7259`` (``BUFx2_ASAP7_75t_L``),
which repair at global route had added under the fanout cap. The ECO stage
(``flow/tile/eco_extract.tcl``, ``flow/tile/eco.tcl``) reads the routed and
filled database with its extracted parasitics in each corner, lists every
load within 5% of the 320 ps limit, and swaps its driver for the SLVT cell
of the same footprint, so no wire changes::

   eco: 2 drivers of loads above 304.0 ps
   eco: fanout7043 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, load slew 307.1 ps
   eco: fanout7259 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, load slew 306.6 ps

Two traps were met on the way. With the parasitics extracted inside a
two-corner session, the slow corner saw 169 ps of slew on those loads where
sign-off, one corner at a time, saw 322 ps; the ECO now writes the SPEF and
reads it back with ``read_spef -corner`` for each corner (307 ps). The first
ECO also wrote its database after ``extract_parasitics``, which dropped the
router's patches (final DEF 29 MB against 56 MB); extraction now runs in a
session of its own.

The gate-level miss is the feeder's admission-spacing assertion, which
judged the state from an all-ones start before the reset had passed its
two-flop synchronizer. It now waits for the first reset (2e474ef).

The second full run (``signoff run signoff/sic_tile.toml --record``, at
0d733d6, 23 min on six jobs) ended::

   SIGNOFF PASS sic_tile: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults, record

with lock not applicable only because that run was made from a clone
outside the project's folder; ``signoff lock`` passes in the project.

=================================  ==========================  ==========================
figure                             first run (e5c785c)         second run (0d733d6)
=================================  ==========================  ==========================
setup, hold (func, SS / FF)        +14.0 ps, +9.5 ps           +14.0 ps, +9.5 ps
slew at SS                         12 pins at 322.1 ps         none over 320 ps
gate-level runs                    0 of 22                     24 of 24
clock arrival at SS, skew          (not read)                  174.5 ps mean, 39.5 ps
clock slew at the flip-flops       (not read)                  54.9 ps (limit 60 ps at TT)
power on the workload, IR drop     20.7 mW                     20.6 mW, 0.38% (2.69 mV)
coverage, mutants                  pass                        93.3% lines, 93.3% branches;
                                                               28 of 30, 18 of 20
DRC, LVS, routing                  pass                        pass, 0 router violations
=================================  ==========================  ==========================

The mutant draw left three survivors, each listed by the check: bit 0 of
the constant in ``diagonal_rounded < ENTRY_LOW`` (sic_vectoring_rotator.sv),
``write_slot_q[0]`` stuck at 1 in ``write_slot_q == 5`` (sic_row_state.sv),
and the inverted condition ``beat_valid && beat_first`` of the back
rotation's subband copy (sic_back_rotation.sv). They are open for better
tests.

T13: smaller gate and branch groups, fewer balancing buffers, a fanout cap
--------------------------------------------------------------------------

T13 is the current state. It aimed at the insertion and at T12's two
remaining misses, each with its own change:

- Gate groups are split further until none spans more than 25 um, for the
  state words behind T12's clock slew miss (427 gates, 307 copies).
- Branch buffers serve at most 8 gates, not 12, because in T11 the latest
  undelayed gate (188.2 ps) sat on the heaviest branch (32.4 fF, 39.8 ps of
  slew at the gates).
- A balancing buffer is added per 30 ps of estimated lead, not 20, because
  the placement estimate read the tree 1.3 times slower than extraction
  (242.4 against 186.3 ps in T11), and the latest flop of T11 sat behind an
  unneeded 23.3 ps buffer. T13 has 3 balancing buffers (T11: 88).
- The repair at global route splits every net above 32 loads. It buffered
  222 nets (349 buffers), which cost 291 setup endpoints that repair then
  mended to 0.0 ps.

Global route ended without overflow (282,427 um), detailed route in 22 min
with no violation (199,769 um, 528,460 vias). Sign-off's timing group::

   PASS  parasitics   3 of 3 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 12 pins over; worst _87011_/A2 0.3221 ns (at most 0.32)
   figures: setup_slack_ns=0.014035 hold_slack_ns=0.009546
   SIGNOFF FAIL sic_tile (not signed off): 7 passed; failed: electrical

==================================  ============  ============  ============
figure (sign-off extraction)        T11           T12           T13
==================================  ============  ============  ============
setup WNS, all modes and corners    +11.9 ps      +20.3 ps      +14.0 ps
hold WNS, all modes and corners     +1.2 ps       +10.6 ps      +9.5 ps
insertion, SS, late derate          195.6 ps      209.4 ps      212.4 ps
latest arrival, SS, no derate       186.3 ps      199.4 ps      202.3 ps
skew, SS, no derate                 42.7 ps       43.6 ps       49.6 ps
skew, FF, no derate                 27.6 ps       27.3 ps       32.0 ps
clock slew, TT (limit 60 ps)        n/a           60.2 ps       54.9 ps
pins over the slew limit, SS        22            55            12
==================================  ============  ============  ============

The clock slew and the parasitics now pass, and the slow net of T12 is
gone. Twelve pins on another net still exceed 0.32 ns by 2.1 ps. Insertion
did not improve: T11 and T12 had the same tree and the same global route
and still differed by 14 ps after detailed route, and T13's latest flop is
in a state word (``u_state.g_slot[23].entry_q[16]``), at 212.4 ps.
Skew at SS, 49.6 ps, is now within 0.4 ps of its budget. The insertion
figures come from reading sign-off's SPEF back into a flow session with the
functional constraints, not from a check of sign-off. Three runs gave
195.6 to 212.4 ps, so the 190 ps budget is open. The state words' gates are
where the next change belongs: they end T13's tree, and state-word gates
were among the latest undelayed gates of T11. Flat timing across the hops,
the shift-mode summary of the flow and the rest of sign-off have not been
run.

T12: names that the extraction reads, and one slow net
------------------------------------------------------

T12 was T11 with the two faults that sign-off's timing found in T11 mended
(see below): the tree's nets take a ``_net`` suffix, the scan port buffers
lose their brackets after placement (``scan_in_0_buffer``), and the flow's
repair at global route keeps a 20% slew margin. The tree, the repair after
it and the global route gave the same figures as T11 to the tenth of a ps.
Detailed route took 22 min and ended with no violation (194,920 um of wire,
521,718 vias). Sign-off's timing group, on the same copy of the
configuration::

   PASS  parasitics   3 of 3 items passed
   PASS  slack        30 of 30 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 55 pins over; worst _87700_/A2 0.3674 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 60.165 ps (at most 60), u_state.g_slot[16].entry_q[18]$_DFF_P_/CLK; 1 of 5770 pins over
   figures: setup_slack_ns=0.020347 hold_slack_ns=0.010646

The renames cured ``parasitics``. The slew margin did not cure the slow
net: repair at global route found three slew misses and added four buffers
on two other nets, while the same net, ``net3173`` from ``place3174``
(BUFx10, 60 loads, 43 to 54 fF of pins and 17 fF of wire), read 0.367 ns
at its far loads once extracted against 0.087 ns at its near ones. Its
extracted tree holds 6.7 kohm of wire in 205 segments, which the
global-route estimate does not show. A new clock pin also missed the 60 ps
clock slew limit at TT by 0.165 ps, on a state word whose gate drives 16
flops spread over the word.

With T12's SPEF, the latest arrival at SS with the late derate is 209.4 ps,
and the spread without derate is 43.6 ps at SS and 27.3 ps at FF. The same
tree and the same global route gave 195.6 ps in T11, so the detailed route
alone moves insertion by about 14 ps.

T10 and T11: a scripted clock tree
----------------------------------

The tree is built by ``flow/tile/clock_tree.tcl``
before the tree builder runs, and the builder then finds only the root
buffer on the pin's net and adds nothing::

   [WARNING CTS-0105] Net "clk" already has clock buffer clk_root4463. Skipping...
   [WARNING CTS-0083] No clock nets have been found.

The tree builder's own trees were tried first on the T9 placement, in a
scratch session, with placement parasitics. With the flow's defaults every
buffer was a BUFx24 (912 of them) and the latest arrival at SS was 400.8 ps
with 133.6 ps of spread. The clock path to the latest flop showed the cause:
the pin's net crossed half the tile to the root (56.3 ps on ``clk (in)``),
three buffer levels led to each of the 120 clock gates (ICGx1), and two more
levels followed each gate. Five delay buffers then held the ungated flops
back to match. SLVT buffers, larger gates and clock wires estimated on M4
and M5 (19 to 20 ohm/um, against the platform's 51) gave 284.4 ps and 67.9
ps, and larger clusters made it worse (303.6 ps). Eight cells between the
pin and a flop cannot meet 190 ps at SS, so the tree is now built by script
with the depth fixed.

T10 put every flop behind root, branch, gate and leaf buffer, with the
ungated flops behind a buffer that stands in for a gate. Gates on light
loads arrived up to 100 ps early, and a chain of BUFx2 in front of each
early leaf brought it within 20 ps of the latest. T11 removed the leaf level:
each gate is copied until it drives at most 24 flops, so the flop hangs on
the gate, and a quarter level was added because the root drove 38 branches
(133.7 fF, 94 ps of slew). T11's path to a typical flop at SS, early derate::

   clk (in)                                     44.2 ps
   clk_root4263/Y        BUFx24  fanout 4       37.1 ps
   clk_quarter4261/Y     BUFx24  fanout 9       41.8 ps
   clk_branch4242/Y      BUFx12  fanout 12      35.9 ps
   u_givens.g_stage[5].u_gate.u_cell_copy6/GCLK ICGx4 fanout 14   26.6 ps

==================================  ============  ============  ============
figure                              T10 (cts)     T11 (cts)     T11 (grt)
==================================  ============  ============  ============
clock gates                         120           374           374
clock buffers (tree, delay)         259, 260      59, 88        59, 88
insertion, SS, late derate          265.1 ps      245.4 ps      254.6 ps
arrival spread, SS, no derate       41.0 ps       38.3 ps       41.0 ps
arrival spread, FF, no derate       33.3 ps       25.2 ps       28.7 ps
hold buffers                        3,536         2,627         2,673
setup WNS, SS                       +24.2 ps      +22.6 ps      +5.6 ps
hold WNS, FF                        +15.0 ps      +15.0 ps      +15.0 ps
hold WNS, SS                        +31.0 ps      +34.6 ps      +35.4 ps
cell area                           7,367 um2     7,334 um2     7,337 um2
==================================  ============  ============  ============

Skew meets the 50 ps budget at both corners. On these estimates insertion
misses the 190 ps budget by 55.4 ps at the tree and 64.6 ps with
global-route parasitics, with 44 ps in the pin's own stage (the constraints
drive ``clk`` from a BUFx2, and the root sits about 71 um from the pin) and
27 to 42 ps in each further level. Copying the gates and the quarter level
took 19.7 ps off together, and a further split of the gate groups by a span
of 20 um (492 gates) took only 2 ps more in a scratch session, so it was
not kept. Both estimates turned out about 60 ps pessimistic: the extracted
figure of the routed tile, below, is 195.6 ps.

Timing repair after the tree runs twice: in functional mode (setup and
hold), and in shift mode for hold alone, because the functional constraints
hold ``scan_en_in`` at 0 and leave the chains' flop-to-flop paths untimed.
Functional repair found 1,977 hold endpoints in T11 (2,429 in T10), against
the 15 ps hold margin, and shift repair 47 more (8 buffers). The scan chains'
hold at SS and FF is repaired but not reported, since the summary reads the
functional constraints only.

Global route ended without overflow on any layer::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              289309        114959           39.74%             0 /  0 /  0
   M3              411518        171488           41.67%             0 /  0 /  0
   M4              314705         31523           10.02%             0 /  0 /  0
   M5              303868         12348            4.06%             0 /  0 /  0
   M6              192200          2530            1.32%             0 /  0 /  0
   Total          1511600        332848           22.02%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 280752 um

Repair at global-route parasitics found three setup endpoints (five
buffers) and 46 hold endpoints (46 buffers). The stage took 6 min 15 s, of
which pin access took 3 min 54 s. The ring band's M6 tracks are barely used
(1.3%), and M2 and M3 carry most of the wire.

Detailed route took 16 min on six threads and ended clean::

   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 196718 um.
   Total number of vias = 522357.

Sign-off's timing group then ran on the routed database (``5_route.odb``,
through a copy of ``signoff/sic_tile.toml`` under the run's build folder
whose files point there, since the configuration names the default folder)::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 22 pins over; worst _87611_/A2 0.3603 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed
           fail SS: 173 of 54440 loaded nets have no or partial parasitics (unrouted or open?)
   figures: setup_slack_ns=0.011873 hold_slack_ns=0.001171
   SIGNOFF FAIL sic_tile (not signed off): 6 passed; failed: parasitics, electrical

Setup is +11.9 ps at SS and hold +1.2 ps at FF in both modes, and
``clocks`` passes with 32.3 ps of skew and the port registers within 17.4
ps of their mean. With sign-off's SPEF read back into a session of the flow,
the latest arrival at SS with the late derate is 195.6 ps, not the 254.6 ps
of the global-route estimate, and the spread without derate is 42.7 ps at
SS and 27.6 ps at FF. The latest flop sits behind one of the balancing
buffers (``clk_delay4270``, 23.3 ps), which the placement estimate added
and the extracted wires did not need. The insertion budget is therefore
missed by 5.6 ps, not by 65.

The 173 partly annotated nets have a name in common, not a routing fault:
86 are delay, 37 branch, 15 stand-in and 3 quarter nets of the tree, each
named like another buffer of the tree (insert_buffer numbers nets and
buffers from one counter), and the remaining 29 touch the 16 scan port
buffers, whose names (``scan_in[0]_buffer``) carry brackets that the SPEF
writes unescaped. The SPEF itself holds these nets whole: net
``clk_branch4221`` has all 13 of its pins in one connected resistor
network. The root's net and the first quarter's, whose names match no
buffer, are annotated. T12 gives the tree's nets a suffix and renames the
scan port buffers after placement.

The slew misses are the 61 loads of ``place3174`` (BUFx10), a placement
buffer on the net ``_41401_``, at 0.360 ns against 0.32 ns after the flow's
repair at global route had passed it. T12 gives that repair a 20% slew
margin. Flat timing across the hops has not been run.

T9: a second register for the Givens direction bits
----------------------------------------------------

T9 was the last placement-only run. With ``tile_id`` registered inside the tile (T7),
the only failing paths left the vectoring rotator's Givens direction
registers, each of which steers both pairs of the rotation unit's Givens
section. T7's worst path::

   u_vectoring.givens_bits[5]  SDFHx1     80.6 ps   fanout 6
   place6150 .. place6143      6 buffers  464.5 ps  fanouts 3, 3, 12, 34, 27, 65, 69
   adder of u_givens.g_rotate[5].imag_y_q[25]        419.8 ps
   slack  -23.4 ps

    worst_ps   paths     tns_ps  start -> end
      -23.4      12     -146.3  u_vectoring.givens_bits[*] -> u_givens.g_rotate[*].imag_y_q[*]
      -20.6       4      -37.9  u_vectoring.givens_bits[*] -> u_givens.g_rotate[*].imag_x_q[*]
      -18.4       4      -66.3  u_vectoring.givens_bits[*] -> u_givens.g_rotate[*].real_y_q[*]

A second register now drives the imaginary pair. T8 had the keep attribute
on the copy alone, and synthesis merged the two registers into one under the
copy's name (13 direction flops in the netlist, not 26). Its +34.4 ps came
from a different synthesis of the same logic, and its build folder was
shared with another checkout's run, so only the netlist finding is used. T9
keeps both registers:

==================  ===========  ===========
figure              T7           T9
==================  ===========  ===========
cells               51,860       54,008
flip-flops          5,757        5,770
setup WNS, slow     -23.4 ps     +30.5 ps
setup TNS, slow     -300.4 ps    0
setup WNS, fast     +281.0 ps    +270.7 ps
placed utilization  58.8%        60.1%
SLVT share          7.8%         9.8%
==================  ===========  ===========

T9's worst path runs from the forgetting exponent register to the scale's
first term (``u_scaling.exponent[3]`` to
``u_scaling.u_scale.g_terms[0].removed_q[12]``), and no endpoint fails. The
placer's routing estimate is 0.0032 overflow in one tile. T9 was run by the
landing check (``make test``) in a clean checkout, and T7 the same way at
3ddee48. Hold is unrepaired (-10.8 ps at FF with ideal clocks) and is
judged only after the clock tree.

T3: trial synthesis and the outline
-----------------------------------

The first synthesis of the full tile, with the settings of
``flow/tile/config.mk`` (worst-case Liberty, an empty adder map, ``-noabc``,
LVT, RVT and SLVT, DFFHQx4 excluded), gave these counts (``tile-synth``,
``reports/.../synth_cells.txt``):

==================  =========
cells               39,528
flip-flops          5,192
clock gates         120
LVT                 5,916 (15.0%)
RVT                 26,682 (67.5%)
SLVT                6,930 (17.5%)
cell area           5,106 um2
scan swap           +378.5 um2
==================  =========

The plan estimated 23,000 cells and a 63 x 95 um tile. The cell count is 1.7
times that, so the outline is derived from area as the plan requires: 5,484.5
um2 at 60% needs a 9,141 um2 core. With a core margin of 0.54 um, a width
that is a multiple of the site and whose half lies on an M5 track, and a
height of whole rows, the die is 78.84 x 118.26 um (exactly 2:3) and the core
77.76 x 117.18 um. The floorplan check then reads 60.7% after the scan swap
and 60.1% after placement (port buffers added, synthesis buffers removed).

T3: timing at placement
-----------------------

All internal paths meet timing at placement. Every failing endpoint starts at
the ``tile_id`` strap, which carries the 570 ps hop budget like every other
input::

   slow   setup WNS   -141.0 ps  TNS  -107822.8 ps
   fast   setup WNS    107.2 ps  TNS        0.0 ps

    worst_ps   paths     tns_ps  start -> end
      -141.0    1024   -96876.1  port tile_id -> u_state.g_slot[*].entry_q[*]
      -107.1     121    -8505.7  port tile_id -> u_ring.ring_out_data[*]
       -89.1      32    -2441.0  port tile_id -> u_state.g_slot[*].u_gate.u_cell

The path runs from ``tile_id`` through the swap compare
(``in_tile_q == tile_id`` in ``sic_ring_stage``) to the select of every
state slot and ring output bit, 505 ps after the 570 ps input delay. Because
``tile_id`` is tied in the top and never switches, the cheapest cure is a
register on ``tile_id`` inside the tile (four flops), which leaves the hop
budget untouched. Without it, the target of -50 ps at placement is missed by
the strap alone. This is open with the RTL.

T6: the tile at 10 micro-rotations
----------------------------------

T6 is the current state: the committed RTL at 10 micro-rotations with guard
bits inside the sections, in its own outline. T5 was the same RTL in the
outline that T4's area gave (90.936 x 136.35 um, 57%), run as a preview in
the flow variant ``preview``. Synthesis gave:

==================  =========
cells               52,692
flip-flops          5,753
clock gates         120
LVT                 6,815 (12.9%)
RVT                 36,796 (69.8%)
SLVT                9,081 (17.2%)
cell area           6,593.5 um2
scan swap           +419.4 um2
==================  =========

The outline is derived by the rule of T3 (``cell_count.tcl`` prints it):
89.208 x 133.92 um, core 88.128 x 132.84 um. The floorplan rules all pass,
with 60.3% after the scan swap, 59.1% placed, 11.0% SLVT of 50,115 cells and
eight chains of 719 or 720 flops. Both modes pass the flow checks, and the
shift constraints find no slew, capacitance or fanout violation at
placement. Global placement ended at a density overflow of 0.099 with an
estimated routing overflow of 0.0089 (one tile). The chains add 10.9 mm of
wire (1.9 um a hop) against about 127 mm of placed wire length.

Timing at placement again fails only from ``tile_id``::

   slow   setup WNS   -137.7 ps  TNS  -114665.6 ps
   fast   setup WNS    101.9 ps  TNS        0.0 ps

    worst_ps   paths     tns_ps  start -> end
      -137.7    1024  -103637.8  port tile_id -> u_state.g_slot[*].entry_q[*]
       -99.9      32    -2823.1  port tile_id -> u_state.g_slot[*].u_gate.u_cell
       -89.3     127    -8204.7  port tile_id -> u_ring.ring_out_data[*]

Every other endpoint meets setup at placement. ``make tile-place`` took
11 min 39 s from an empty build folder: synthesis 2.7 min, floorplan 1.4
min, placement 5.6 min (global placement 3.1 min) and the checks and timing
report 1.9 min.

The placed tile follows the plan's floorplan without placement regions: the
chain input registers sit at the west pins, the vectoring rotator along the
west edge, the phase section to the south-west, the Givens section in the
middle, the back-rotation to the south-east and the chain output registers
at the east pins. The state slots and the ring registers fill the north part
next to the Givens section, under the ring pins. The pins alone steer the
placer there, so no region or guide was added.

T4: the RTL grows by a third
----------------------------

T4 read the working tree while the tile's RTL was being changed
(``MICRO_ROTATIONS`` 10, guard bits inside the sections), before those
changes were committed. Synthesis gave 55,394 cells, 5,826 flip-flops and
6,892.5 um2, plus 424.7 um2 for the scan swap. In the T3 outline that is
80.8%, and the floorplan rules stop the target::

   utilization                  MISS  80.8% after the scan swap, target 60% +- 2
   FLOORPLAN RULES MISSED: utilization

Placement itself still legalized (``[WARNING GPL-0302] Target density 0.6800
is too low for the available free area``, final overflow 0.099), and timing
kept the T3 picture: the ``tile_id`` paths at -108.7 ps, and two internal
paths at -4.5 ps (``u_vectoring.givens_bits`` to ``u_givens``) and -0.3 ps.
``cell_count.tcl`` now also prints the outline that the rule of T3 gives for
the synthesized area (90.936 x 136.35 um, 60.2%, for T4). The outline is
fixed again from the committed RTL.

The whole target took 13 min 22 s on six threads: synthesis 3.2 min,
floorplan 1.5 min, placement 7.0 min (global placement 4.3 min) and the
checks 1.2 min.

T4: early sign-off of the constraints
-------------------------------------

``signoff run signoff/sic_tile.toml --early`` on the T4 placement (both
modes, both corners, ideal clocks) passed lock, the tap rule, constrained
(19 of 19 items) and exceptions (3 of 3), with 29,889 timed endpoints. The
sdc check failed only because the tile's configuration has no
``[[timing.port]]`` entry yet::

   fail input_delay/func: chain_in_data[0], ... and 200 more: no [[timing.port]]
        gives input_ns (the SDC has [-0.01, 0.57] ns as written at SS)
   fail driver/func: ... driven by BUFx2_ASAP7_75t_L, and no [[timing.port]]
        gives its driver
   fail load/func: ... no [[timing.port]] gives load_ff (the SDC has 4)

The entry that matches the hop budget is ``name = "*"``, ``input_ns =
[-0.01, 0.57]``, ``output_ns = [-0.04, 0.57]``, ``driver =
"BUFx2_ASAP7_75t_L"``, ``load_ff = 4`` and ``against = "mean"``.

T1 and T2: ports that the flow leaves unbuffered
------------------------------------------------

The flow buffers ports before global placement, but skips ports that drive
nothing or that sit under case analysis. The scan inputs drive nothing until
the chains are stitched, the scan outputs are tied low in the RTL, and
``scan_en_in`` is held at 0 in functional mode::

   [INFO RSZ-0027] Inserted 195 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 191 BUFx2_ASAP7_75t_L output buffers.
   [ERROR FLW-9010] scan_out[0] has no port buffer

The stitching hook now gives each of these ports its own buffer at the core
edge beside the pin, so sign-off finds a buffer at every port that switches.

T2: supply pins of added buffers
--------------------------------

The flow check of supplies failed on the first placed stub::

   FAIL supplies: 1056 supply pins not on a supply net

The power grid stage connects the supplies of the cells that exist then.
Port buffers, placement buffers and repair buffers come later and stayed
unconnected, while ``check_power_grid`` passed because it only traces the
grid. ``flow/tile/detail_place.tcl`` now runs ``global_connect`` after
legalization, and the check passes.

T2: scan enable slew
--------------------

After buffering, the stub's metrics showed 1,987 slew violations, all on the
scan enable net (``[WARNING GRT-0281] Net scan_en_in has a large fanout of
1986 terminals``). Under the functional case analysis the net is a constant,
and ``repair_design`` leaves it alone. ``flow/tile/resize.tcl`` removes the
case analysis for the buffering step only. In T3 the placed tile has no slew,
capacitance or fanout violation. Because the same step then reports the scan
enable's paths at 1 GHz, the resizer's own setup figure for that step (about
-1.1 ns) is not a timing result. Use ``place_timing.txt``.

Checks seen failing
-------------------

Each check was run once on a broken copy of the T3 tile under
``build/flow/bad/`` (copies of the constraints, the database and the
settings) and failed as intended:

===============================  ==============================================================
broken input                     result
===============================  ==============================================================
SDC with ``ring_in_tag*``        ``FAIL constraints: 2 warnings or errors while reading``
                                 (``[WARNING STA-0366] port 'ring_in_tag*' not found.``)
SDC without ``ring_out_*`` in    ``FAIL check_setup`` and ``FAIL unconstrained``
the output delays                (``Warning: There are 136 unconstrained endpoints.``)
two cells on one site, a macro   ``FAIL placement`` (``[ERROR DPL-0033] detailed placement
half outside the core            checks failed.``) and ``FAIL macros: illegal macros:
                                 u_stray_macro``
one cell off VDD, VDD's M5       ``FAIL supplies: 1 supply pins not on a supply net`` and
straps removed                   ``FAIL grid_VDD`` (``[WARNING PSM-0039] Unconnected
                                 instance ...``)
settings with                    ``routing_layers MISS MAX_ROUTING_LAYER is M7, not M6``
``MAX_ROUTING_LAYER`` M7
``chain_out_data[0]`` one track  ``mirrored_heights MISS`` and ``scan_chains MISS chain 3
up, one SI pin cut               splits or stops after 502 flops``
===============================  ==============================================================

The stub also failed ``utilization`` (28.8% against 60%) because its outline
was the plan's estimate for a much larger design.

Known weaknesses
----------------

- The kit's RVT fast Liberty has timing groups on XOR, XNOR and half-adder
  cells that its slow Liberty lacks (``[WARNING STA-1111]`` in every session
  that loads both corners). How OpenSTA times those cells at the fast corner
  has not been checked.
- Placement timing uses ideal clocks. The SDC sources again after the tree
  with ``::clock_tree_built`` set, which was tried on the T3 database three
  times in one session (reference pin found, no error), but no clock tree
  has been built yet.
- Chains are stitched in the order of the global placement. Their length is
  balanced (649 flops each in T3), not their wire length.
