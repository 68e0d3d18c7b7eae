Shinyanga-SIC integration notes
===============================

Shinyanga-SIC is delivered as one hard macro, ``sic_top``, of 851.472 x
269.19 um in ASAP7 (top run T30). It contains 16 instances of the hardened
tile ``sic_tile`` in two rows of eight, eight SRAMs in the top region at its
west end, and the top's logic. It runs at 1.0 GHz on ``clk`` with its
registers on a 500 MHz ``axil_clk``. This page tells you how to place the
macro in your chip, connect its pins, supply, clock and reset it, and time
it. What you see at the ports and registers is given in the interface
description, and the design in the specification.

Placement and pins
------------------

Every signal pin is on the macro's west edge, on M4 at the die boundary, and
``clk`` enters at the southwest corner. The edge is shared among the
interfaces in proportion to their pin counts, in the order of the table from
north to south. The pin placer chooses the order within a group, so take each
pin's position from the LEF. The ranges below are the pin regions of the
top's floorplan in top runs T27 and T30, whose outline and pin scripts are
the same.

Place the macro so that its west edge faces the logic that drives its streams
and bus, and bring your clock to the southwest corner, where the macro's own
tree starts. The macro routes its signals on M2 to M7 and carries its power
on M8 and M9. Route nothing of your own across it, because its LEF obstructs
every layer that the macro uses, up to M9, over the whole outline apart from
the pins.

Pins and port budgets
---------------------

The budgets are those of the committed constraints of the functional
(``func``) and scan shift (``shift``) modes. Each is the maximum input or
output delay outside the macro, and every minimum delay is 0 ps. A handshake
signal that runs against its interface's data direction (the stream TREADYs
and the AXI4-Lite readies) has that interface's budget.

.. list-table::
   :header-rows: 1
   :widths: 12 34 6 14 9 13 12

   * - interface
     - ports
     - pins
     - west edge (um)
     - clock
     - func
     - shift
   * - reference
     - ``s_ref_tdata[31:0]``, ``s_ref_tuser[12:0]``, ``s_ref_tlast``,
       ``s_ref_tvalid`` in, ``s_ref_tready`` out
     - 48
     - 221.1 to 266.2
     - ``clk``
     - 500 ps
     - 500 ps
   * - receive
     - ``s_rx_*``, the same form
     - 48
     - 174.0 to 219.1
     - ``clk``
     - 400 ps
     - 400 ps
   * - registers
     - ``axil_clk`` and ``s_axil_*``, AXI4-Lite with 8-bit address and
       32-bit data
     - 99
     - 79.0 to 172.0
     - ``axil_clk``
     - 800 ps
     - 800 ps
   * - residual
     - ``m_res_tdata[31:0]``, ``m_res_tuser[12:0]``, ``m_res_tlast``,
       ``m_res_tvalid`` out, ``m_res_tready`` in
     - 48
     - 31.9 to 77.0
     - ``clk``
     - 450 ps
     - 450 ps
   * - scan
     - ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - 19 with the resets and ``scan_en``
     - 12.0 to 29.9
     - ``clk``
     - 500 ps
     - 4,000 ps
   * - scan enable
     - ``scan_en`` in
     - (scan group)
     - 12.0 to 29.9
     -
     - held at 0
     - ``clk``, 4,000 ps, over four periods (section Scan)
   * - resets
     - ``rst_n``, ``axil_rst_n`` in
     - (scan group)
     - 12.0 to 29.9
     - asynchronous
     - see below
     - see below
   * - main clock
     - ``clk`` in
     - 1
     - 5.0
     -
     -
     -

The scan ports carry data only in shift mode, where the tester gets 40% of
the 10 ns period on each side. In functional mode they get 500 ps only so
that no endpoint is left unconstrained. ``scan_en`` is held at 0 in
functional mode and timed in shift mode (section Scan).

Each reset is asynchronous at its pin and enters a two-stage synchronizer.
The constraints bound the wire from the pin to the synchronizer at one
functional period of its clock (1,000 ps for ``rst_n``, 2,000 ps for
``axil_rst_n``) without clock latency, and check no hold on it, so your
reset needs no timing against the clocks.

Clocks
------

The macro needs two clocks from one generator:

* ``clk`` at 1.0 GHz,
* ``axil_clk`` at 500 MHz, synchronous with ``clk`` in the ratio 2:1, each
  rising edge aligned with every other rising edge of ``clk``.

In shift mode both clocks run at 100 MHz, in phase. The macro has no
synchronizer between the two clocks. The paths between its ``clk`` and
``axil_clk`` registers were closed with both clocks arriving at their pins at
the same time, so any offset between the pins moves the slack of every such
path by that amount. Their worst slacks give the offset that the macro
tolerates (flat timing of top run T30, functional mode, which binds in both
modes):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - paths
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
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

An ``axil_clk`` edge that reaches its pin late adds to the setup slack of
the ``clk`` to ``axil_clk`` paths and takes from their hold slack, and the
reverse for the other direction. Keep ``axil_clk`` at most 38.7 ps late and
92.6 ps early against ``clk`` at SS, and at most 25.7 ps late and 37.5 ps
early at FF, less whatever margin your own clock tree needs.

Clock tree
~~~~~~~~~~

The top's clock tree is built by a script of the top flow rather than by the
stock tree builder, which would put the tiles and the SRAMs on one tree and
would not balance a tile's clock pin by the insertion inside the tile. A
trunk of buffers runs east from the ``clk`` pin along the 10 um south margin
to the middle column of the array. There a south spine in the margin taps
the clock pins of tiles 8 to 15, and a riser in the middle column channel
feeds a north spine in the centre channel, which taps tiles 0 to 7. Each
spine is a binary tree with its buffers in the channels. Every tile clock pin
has a tap buffer, and delay cells bring each tap to the latest one.

The top's own ``clk`` registers and the SRAMs hang on a register tree that
branches off at the pin behind a delay line, and the ``axil_clk`` registers
on a tree of their own from the ``axil_clk`` pin. Both are delayed until
their mean arrival matches that of the tiles' flip-flops (the tile clock
pins' mean plus the middle of the insertion range that the tile's slow
Liberty gives), because tiles 0 and 15 hop to and from the top's registers.
Clock nets route on M5 to M7, the trunk, spines and taps on wider wires.

The specification (section Clocking) defines insertion delay as the latest
clock arrival at any flip-flop at SS with the 5% late derate, and limits it
to 595 ps. Skew is the spread of arrivals over the array's flip-flops at
each corner without derate, limited to 100 ps.

.. note::

   Figures from the routed top are given in the README's table.

Port timing
~~~~~~~~~~~

The port budgets count from the mean clock arrival at each interface's port
registers inside the macro, which is how sign-off measures them. An input
budget of 500 ps means that the macro was closed with data reaching the pin
up to 500 ps after the clock edge reaches those registers. An output budget
of 450 ps keeps the last 450 ps before the next such edge for your logic. The
port registers of each interface must sit within 30 ps of their mean, so
none of them is early on the tree.

You do not time against the port registers yourself. The hand-off Liberty
(section Views and corners) is written with the built tree propagated, so its
arcs carry the insertion delay from the ``clk`` and ``axil_clk`` pins to the
port registers. When you balance your tree to the macro's clock pins, your
timer then sees the true requirement at every port.

Supply
------

The supply pins ``VDD`` and ``VSS`` are on M9. The macro meshes M8 and M9
over the whole die with 1.6 um straps at a 21.6 um pitch, and the M9 straps
are the pins. Connect your grid to them on M9. M7 straps drop from the mesh
onto the tiles' M6 strap pins and onto the top region's M5 and M6 grid.

The specification limits static IR drop to 2% per rail and shares it between
the levels, because their drops add:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - share
     - limit
     - at 0.7 V
   * - inside a tile, from its M6 pins to its cells
     - 1.0%
     - 7 mV
   * - in the top, from the M9 pins to the tiles' M6 pins and the top's cells
     - 1.0%
     - 7 mV

The top's analysis loads each SRAM with 4 mW, as the specification states,
so the top's figure is an estimate. The kit gives M8 and M9 no sheet
resistance, so the analysis counts the drop along M8 at M7's 0.401 ohm a
square and holds the M9 pins at the supply along their whole length. The
top's share holds while M8 stays under about 0.61 ohm a square, 52% above
M7's (top run T27; in top run T30 the mesh bound is 0.353% on ``VDD`` and
0.361% on ``VSS``, document Drop along the top's supply mesh). Both shares count from the
macro's M9 pins. The drop of your grid up to those pins is not in them and
belongs to the chip's own IR budget, which is yours to set.

The tile drew 15.7 mW on the sustained workload, with a static drop of
0.81% (5.7 mV) inside the tile (tile runs T24 and T25), and the top 318.1
mW with a drop of 0.55% on ``VDD`` and 0.84% on ``VSS`` (top run T30). The README's table gives the
top's figures, or states that they have not been run.

Resets
------

``rst_n`` resets the main domain and ``axil_rst_n`` the register domain.
Both are active low and asynchronous at the pins, and each passes a
two-stage synchronizer on its own clock, so its assertion and its release
take effect at the second rising edge of that clock after the change. Keep
both clocks running during reset, and hold each reset low for at least 4
cycles of its clock.

At power-up, start both clocks, assert both resets and release them in
either order. After ``axil_rst_n`` the registers hold their defaults with
the enable clear, so program the forgetting exponents, the receive gain
shifts and then the enable. Reset your AXI4-Lite master together with
``axil_rst_n``, because a transaction open when the reset takes effect is
lost without a response.

You can reset either domain alone at any time. The interface description
(sections Main reset and Register reset) gives the exact edges, counting the
first rising edge of ``clk`` after ``rst_n`` changes as edge 1:

* A main reset takes effect at edge 2, where both stream TREADYs and
  ``m_res_tvalid`` go low. It drops every snapshot in flight, marks every
  subband for clear and keeps the registers.
* After ``rst_n`` rises, both stream TREADYs rise at edge 22 and a waiting
  beat is accepted at edge 23. STATUS bit 2 falls at edge 22 or 23, whichever
  is an ``axil_clk`` edge, and CLEAR returns SLVERR while it is set.
* A register reset drops the AXI4-Lite readies and valids at the second
  ``axil_clk`` edge after ``axil_rst_n`` falls, and the registers take their
  defaults at the third. A request waiting when ``axil_rst_n`` rises is
  accepted at the fourth ``axil_clk`` edge after the rise.

If your stream source restarts its frame numbering, assert a main reset with
it. A register reset alone clears the enable, which stops admission after
the snapshot in progress. It also returns every receive gain shift to 0 and
marks every subband whose shift was not 0 for clear, so those subbands start
again from zero weights.

If your chip simulation starts with unknown values, the macro's control
outputs are known from the third edge of each clock after its reset is
asserted. ``make check-reset`` checks this in Icarus Verilog 13, on the RTL
(``make reset-sim``, about 20 s) and on the synthesized netlists of the top
and the tile with the kit's cell models (``make reset-netlist-sim``, about
5 minutes and 10 GB of memory). Every flip-flop and SRAM word starts
unknown, as do the data inputs and the ready inputs, while the valid inputs
and ``scan_en`` are held at 0. Each mode runs four cases: both resets held
for 4 cycles of their clocks with the main reset released first, the main
reset held for 100 clk cycles so that the register reset ends first, tile
15's reset bit at 1 ahead of the reset wave, and ``rst_n`` asserted again
one cycle after a release. In every case the stream TREADYs, the
``m_res_tvalid``, ``m_res_tlast`` and ``m_res_tuser`` outputs, the AXI4-Lite
readies, valids and responses, and ``scan_out`` must be 0 or 1 in every clk
cycle through the idle cycles and the reads that follow. The read of ID must
return 0x53494301 with OKAY, and the reads of SATURATION and the four
counters must return OKAY and known data. ``m_res_tdata`` and
``s_axil_rdata`` are otherwise data, qualified by their valid, and are not
judged. The stream TREADYs rise 22 clk edges after the last release of
``rst_n`` in every case. In the RTL, Icarus takes an unknown ``if`` or
``case`` condition as false, so an unknown that steers only such a branch is
not seen there, and ``scan_out`` is a constant 0 because the chains are
inserted in the flow. The netlists are those of synthesis, before scan
insertion and the flow's buffering, and in them the stale reset bits are
loaded at the first clk edge. In the final netlists each ``scan_out`` bit
comes from the last register of its chain, a data register without a reset
(for chain 0, bit 31 of the residual unit's second port), so it can stay
unknown in functional operation. Ignore ``scan_out`` outside scan.

Residual output
---------------

The array cannot stall, so the residual port cannot hold back the inputs.
Your downstream must keep ``m_res_tready`` high apart from gaps that the
32-entry residual buffer covers. At the full input rate, with
``m_res_tready`` high before the gap, the interface description (section
Residual buffer and discards) gives these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - ``m_res_tready`` low for
     - phase against the snapshots
     - discarded snapshots
   * - up to 47 cycles
     - any
     - none
   * - 48 cycles
     - low from the first cycle in which ``m_res_tvalid`` is high for a
       snapshot
     - 1
   * - 200 cycles
     - any
     - exactly 5

Once ``m_res_tready`` is high again, the buffer drains 16 entries net per 32
cycles. A discarded snapshot leaves no beat, DISCARDS counts it and STATUS
bit 1 flags it.

Scan
----

The macro has eight scan chains. Chain c starts at ``scan_in[c]``, enters
tile 0 at its ``scan_in[c]``, runs through tiles 0 to 15 in chain order,
leaves tile 15, passes a band of the top's scan flops and ends at
``scan_out[c]``.
Every flip-flop is on a chain, and the clock gates' test enables follow
``scan_en``, so every register shifts. To shift, set ``scan_en`` to 1 and run
both clocks at 100 MHz in phase. Hold ``scan_en`` at 0 in functional
operation.

The flow prints each chain's length when it stitches the chains:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - part of a chain
     - flops
     - from
   * - the top's flops
     - 842 on chains 0, 1, 2, 4, 5 and 6, 843 on chains 3 and 7
     - top run T30
   * - one tile
     - 721 on chains 0, 1, 2, 4, 5 and 6, 722 on chains 3 and 7
     - tile runs T14, T17, T24 and T25
   * - whole chain (top and 16 tiles)
     - 12,378, or 12,395 on chains 3 and 7
     - sum of the two rows above

The scan flops have an inverting output only, so each flop inverts the data
that it shifts. Take the chain order, and with it each bit's polarity, from
the routed netlists.

``scan_en`` reaches the tiles' SE pins and clock gates through the 16
tiles' feedthroughs in series, so it settles slowly. Change it only between
loading and capture, and run no clock edge for 40 ns (four shift periods)
after a change. The shift mode times it from its pin with 4 ns of input
delay over those four periods. Its settle time, from the pin to the last SE
pin in tile 15, is 26.1 ns at SS, which leaves 9.8 ns of slack (flat timing
of top run T30). The functional mode holds it at 0. Capture paths are timed
by the functional mode at 1.0 GHz.

Views and corners
-----------------

``make views`` collects the hand-off views from the final routed database of
each level into ``build/views/sic_top`` and ``build/views/sic_tile``, and
writes ``build/views/manifest.txt``. You need only the ``sic_top`` views to
place and time the macro. The ``sic_tile`` views are the abstract and timing
model that the top's flow read, and you need them with the tile's netlist and
SPEF for flat timing across the levels.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - files (NAME is ``sic_top`` or ``sic_tile``)
     - contents
   * - GDS
     - ``NAME.gds``
     - the layout. The top's has the tile's layout merged in. The SRAM cells
       are empty, because the kit's SRAM model has no layout
   * - LEF
     - ``NAME.lef``
     - outline, pins and obstructions, from the slow corner's session
   * - Liberty
     - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing model at SS, TT and FF, with the clock insertion delay in its
       arcs
   * - netlist
     - ``NAME.v``
     - the routed Verilog. The top's instantiates ``sic_tile`` and
       ``fakeram_256x128`` as cells
   * - SPEF
     - ``NAME.spef``
     - parasitics of the level. Read the tile's once per instance with its
       path (``g_tile[i].u_tile``)
   * - SDC
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the committed constraints of each mode, arranged by clock and
       interface
   * - manifest
     - ``manifest.txt``
     - the commit that made the views (marked when the checkout had
       uncommitted changes), each level's build stamp and the SHA-256 of
       every file

Each Liberty is written in a session of its own with one corner loaded,
because with several corners loaded every view gets the slow clock-to-output,
which hides hold. It is written from the functional SDC with the
``set_driving_cell`` lines left out, because the timing model would
otherwise count that cell's delay (about 25 ps) into every arc. The Liberty
therefore models the functional mode. Time the shift mode with its SDC on the
netlists and SPEF.

Each level has one SPEF, because one set of extraction rules serves every
corner on this platform. The SDCs source the sign-off command's ``sdc.tcl``
for the mean clock arrival at the port registers, so they read as they stand
only where that command is installed.

The SRAMs have a typical Liberty view only, which every corner's model
reads, and the constraints give their arcs 10% of derate instead of 5% for
that reason. The timing of the SRAM paths rests on that model and the top's
power and IR drop on the 4 mW assumed for each SRAM, so those figures are
estimates.

Sign-off status
---------------

Both levels are signed off at the commit that carries these notes. The
tile (tile run T25) gave SIGNOFF PASS with 28 checks, and the top (top run
T30) passed every check, 28 in one sign-off run and DRC in a run of its
own, and the project's flat timing, scan shift, reset, floorplan, SLVT,
tile-pin slew, mesh drop and power-by-tile checks passed (document Runs,
section The mended design). Sign-off lists no open item.

This design keeps release 1.2's ports, pins, registers, timing budgets and
die, and mends three defects of its top: the admission of a snapshot now
takes the clear mark, k and G at one edge, the stream ports open at edge 22
after the last release of ``rst_n`` for any reset length, and the register
reset marks every subband whose G it returns to 0. Its scan enable is now
timed in shift mode, over four shift periods (section Scan). Take its views
from its own build, since the top's netlist and layout changed.

What is left to your own checks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - what it means for you
   * - DRC sample
     - sign-off's deck judged a draw of 465 of the top's 2,322 windows
       (top run T30), with no marker outside the rules that stock blocks
       break. Run your chip's DRC over the whole macro.
   * - SRAM timing and power
     - the SRAM views are typical only, so the SRAM paths, power and IR drop
       of the top are estimates.
   * - hold from the top into tile 0
     - the flat hold slack at FF is +30.8 ps on the ring hop and +39.1 ps on
       the chain hop (top run T30); keep the clock entry as the section
       Clocks gives it.

What the macro needs from your chip
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - need
     - detail
   * - placement
     - the west edge faces the logic that drives the ports, and nothing of
       yours is routed across the macro
   * - clocks
     - ``clk`` and ``axil_clk`` from one generator, synchronous 2:1, rising
       edges aligned at the pins, and both at 100 MHz in phase to shift
   * - clocks during reset
     - both running while either reset is asserted
   * - resets
     - asynchronous, active low, at least 4 cycles of the domain's clock
   * - streams
     - both halves of a snapshot with the same 13-bit TUSER
       {frame[7:0], update, subband[3:0]}, the frame number incremented per
       snapshot modulo 256 and restarted only together with a main reset
   * - residual downstream
     - ``m_res_tready`` high apart from gaps the buffer covers
   * - scan
     - ``scan_en`` at 0 in functional operation
   * - supply
     - a grid that reaches the M9 supply pins. The macro's 2% static drop
       is counted from those pins, and your grid's drop up to them comes on
       top of it
