Shinyanga-SIC integration notes
===============================

Shinyanga-SIC is delivered as one hard macro, ``sic_top``, of about 705 x
215 um in ASAP7. It contains 16 hardened ``sic_tile`` instances, eight SRAMs
and the top's logic, and it runs at 1.0 GHz on ``clk`` with its registers on
a 500 MHz ``axil_clk``. This page tells you how to place it, clock it, reset
it and time it in your chip. The ports, registers and their behaviour are
given in the interface description, and the design in the specification.

Views
-----

The Makefile builds the hand-off views from the final routed database of
each level (``make views``). The README states whether that database has
passed sign-off.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - per
     - contents
   * - GDS
     - macro
     - the full layout, the tiles and the SRAMs merged in
   * - LEF
     - macro
     - outline, signal pins on the west edge, supply pins on M9, and
       obstructions on M1 to M9 over the whole outline
   * - Liberty
     - corner (SS, TT, FF)
     - timing model of the ports, with the clock insertion delay in every
       arc, written one corner per session
   * - netlist
     - macro
     - Verilog of ``sic_top`` and ``sic_tile``, with the tile instances and
       the SRAM macros
   * - SPEF
     - level and corner
     - parasitics of the top and of the tile, the tile's to be read once
       per instance by its path
   * - SDC
     - mode (func, shift)
     - the constraints the macro was closed with, by clock and interface

The Liberty views are written from an SDC without a driving cell on the
clock port, because the timing model would otherwise count that cell's delay
(about 25 ps) into every arc. The SRAMs have a typical view only, so the
macro's timing on the SRAM paths and its power and IR figures are estimates.

Placement
---------

Every signal port is on the macro's west edge. From north to south the
groups are reference, receive, registers with ``axil_clk``, residual, and
scan with the resets. ``clk`` enters at the southwest corner. Place the macro
so that its west edge faces the logic that drives its streams and bus, and
bring your clock to the southwest corner, where the macro's own tree starts.

The macro routes its signals up to M7 and carries its power on an M8 and M9
mesh, with its supply pins on M9. Your grid connects to those pins on M9.
Route nothing of your own across the macro, whose LEF obstructs M1 to M9
over its whole outline apart from the pins.

Clocks
------

The macro needs two clocks from one generator:

* ``clk`` at 1.0 GHz,
* ``axil_clk`` at 500 MHz, synchronous with ``clk`` in the ratio 2:1, each
  rising edge aligned with every other rising edge of ``clk``.

The macro has no synchronizer between the two clocks. The paths between its
``clk`` and ``axil_clk`` registers were closed with both clocks arriving at
their pins at the same time, so any offset between the pins moves the slack
of every such path by that amount. Keep the offset within the slack that the
top's timing report shows for those paths. In scan shift both clocks run at
100 MHz.

The Liberty arcs carry the macro's clock insertion delay from the ``clk``
pin to its registers, at most 578 ps at SS with the 5% late derate (550 ps
without), so you balance your tree to the macro's clock pins and your timer
sees the true requirement at every port.

Port budgets
------------

The macro was closed against these port delays, counted from the mean clock
arrival at its port registers. The registers on each interface sit within
30 ps of that mean. A handshake signal that runs against its interface's
data direction has that interface's budget.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - ports
     - clock
     - your input path
     - your output path
   * - ``s_ref_*``
     - clk
     - 500 ps
     - 500 ps
   * - ``s_rx_*``
     - clk
     - 400 ps
     - 400 ps
   * - ``m_res_*``
     - clk
     - 450 ps
     - 450 ps
   * - ``s_axil_*``
     - axil_clk
     - 800 ps
     - 800 ps

Minimum delays are 0 ps. ``rst_n`` and ``axil_rst_n`` are asynchronous and
synchronized inside. The scan ports are timed in shift mode only.

Resets
------

``rst_n`` resets the main domain and ``axil_rst_n`` the register domain.
Both are active low and asynchronous at the pins, and each passes a
two-stage synchronizer inside, so it takes effect at the second edge of its
own clock. Keep both clocks running during reset, and hold each reset low
for at least 4 cycles of its clock.

At power-up, start both clocks, assert both resets and release them in
either order. After ``axil_rst_n`` the registers hold their defaults with
the enable clear, so program the forgetting exponents, the receive gain
shifts and then the enable. Reset your AXI4-Lite master together with
``axil_rst_n``, because a transaction open at the reset is lost without a
response.

You may reset either domain alone at any time. A main reset drops every
snapshot in flight, marks every subband for clear and keeps the registers,
so traffic resumes once both stream TREADYs rise again, at most 40 ``clk``
cycles after ``rst_n`` rises. STATUS bit 2 reads 1 until then, and CLEAR
returns SLVERR. If your stream source restarts its frame numbering, assert a
main reset with it. A register reset alone returns the registers to their
defaults, which clears the enable and stops admission after the snapshot in
progress. It also returns every receive gain shift to 0 without clearing
any subband, so write CLEAR for the subbands whose shift was not 0 before
you set the enable again. The interface description gives the full
behaviour of each.

If your chip simulation starts with unknown values, the macro's control
outputs are known from the third edge of each clock after its reset is
asserted. ``make reset-sim`` checks this on the RTL in Icarus Verilog 13
(about 16 s). Every flip-flop and SRAM word starts unknown, as do the data
inputs and the ready inputs, while the valid inputs and ``scan_en`` are
held at 0. It runs twice, once with both resets held for 4 cycles of their
clocks and the main reset released first, and once with the main reset held
for 100 clk cycles so that the register reset ends first. In each run the
stream TREADYs, the ``m_res_tvalid``, ``m_res_tlast`` and ``m_res_tuser``
outputs, the AXI4-Lite readies, valids and responses, and ``scan_out`` must
be 0 or 1 in every clk cycle through 600 idle cycles and one read of ID,
which must return 0x53494301 with OKAY. ``m_res_tdata`` and ``s_axil_rdata``
are data, qualified by their valid, and are not judged. The stream TREADYs
rose 22 clk cycles after ``rst_n`` in both runs. The check reads the RTL
only, where ``scan_out`` is a constant 0 because the chains are inserted in
synthesis, and Icarus takes an unknown ``if`` or ``case`` condition as false,
so an unknown that steers only such a branch is not seen.

Residual output
---------------

The array cannot stall, so the residual port cannot hold back the inputs.
Your downstream must keep ``m_res_tready`` high apart from gaps that the
32-entry residual buffer covers. At the full rate of one snapshot every 32
cycles, the buffer covers one low period of up to 40 cycles that starts with
the buffer empty, and it needs about 64 cycles with ``m_res_tready`` high to
empty again. A longer gap discards whole snapshots, which DISCARDS counts and
STATUS bit 1 flags.

Scan
----

The macro has eight scan chains, from ``scan_in[n]`` to ``scan_out[n]``.
Every flip-flop is on a chain, and the clock gates' test enables follow
``scan_en``, so every register shifts. Shift with ``scan_en`` high and both
clocks at 100 MHz. ``scan_en`` is timed in shift mode only, so capture runs
at the shift rate, and you hold ``scan_en`` at 0 in functional operation.
The chain lengths follow from the flip-flop count of the final netlist.

What the macro needs from your chip
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - need
     - detail
   * - clocks
     - ``clk`` and ``axil_clk`` from one generator, synchronous 2:1, rising
       edges aligned at the pins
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
       is counted from those pins, and your grid's drop to them comes on
       top of it
