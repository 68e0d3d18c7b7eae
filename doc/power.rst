Power by tile
=============

Sign-off computes the tile's power once, from tile 0's activity in the
sustained workload, and the top's sign-off gives every hardened tile that
figure. Tile run T17 has 20.845 mW, so the top's 401.2 mW (top run T25)
counts all 16 tiles as busy as tile 0.

The array's schedule makes the later tiles less busy. Tile i takes x_i to
x_15, d_0 to d_15 and, from tile 1 on, the g beat. That is 33 - i beats per
snapshot for tile i against tile 0's 32 (specification, section Snapshot
and chain). Its row also holds i fewer entries of R to rotate and write.
The project's own analysis ``make tile-power`` computes each tile's power
from its own activity in the same workload and gives the range of the
macro's power between the two counts. Sign-off's figures stay the ones
signed off.

Running the analysis
--------------------

Run ``make tile-power`` from the project's root. It takes about 5 min on
four threads and writes the bench log, the activity, the OpenROAD log and
``tile_power.tsv`` to ``build/power/``. It fails with a line that starts
with ``TILE POWER FAIL`` and ends with ``TILE POWER PASS`` when every tile
has been computed. It runs outside CI.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - make variable
     - default
   * - ``POWER_TILE_DB``, ``POWER_TILE_SPEF``
     - ``6_final.odb`` and ``6_final.spef`` of the tile flow
   * - ``POWER_SIGNOFF_TILE_MW``, ``POWER_SIGNOFF_GROUPS_MW``
     - the tile's power and its sequential, clock and combinational groups
       from ``build/signoff/sic_tile/report.json``
   * - ``POWER_SIGNOFF_TOP_MW``
     - the top's power from ``build/signoff/sic_top/report.json``
   * - ``POWER_SHARE_FLOOR``
     - 15% of the driver pins annotated
   * - ``POWER_SAIF``
     - empty, so the bench runs; a file reuses an earlier dump
   * - ``POWER_TILES``
     - empty, so all 16 tiles; a list limits the table and drops the sums
   * - ``POWER_THREADS``
     - 4

Method
------

The top-level testbench runs its sustained workload (``+test=workload``)
once in Verilator, unchanged. A bound module dumps SAIF of the whole macro
over the whole run, reset and drain included, which is the 8,041 ns that
sign-off's activity also covers. The bench passes with 174 snapshots exact,
32 cycles a snapshot and 99 cycles for the worst subband change.

OpenROAD then reads the TT Liberty of the RVT, LVT and SLVT cells, the
routed tile and its parasitics. ASAP7 has one set of extraction rules, so
the flow's SPEF is the same file as sign-off's TT parasitics apart from its
date. The inputs are driven by BUFx2 and the outputs loaded with 44 fF, as
the tile's constraints do. No clock is defined, so every pin's activity
comes from the annotation or from the timer's propagation, and none is
taken from a clock.

For each tile in turn, its own activity is set on these pins:

- the QN output of every register (5,770), with the register bit's toggle
  rate and the complement of its duty, because each QN drives an inverter
  back to the bit;
- the gated clock and enable of every clock gate (430 with the clock tree's
  copies, which share the original's enable);
- the clock, the ports and the 3,505 nets that keep a signal's name.

That is 17.7% of the tile's driver pins. The timer propagates the rest
through the logic and the clock tree, so clock power is counted by the same
method for every tile. Each instance's power is summed into three groups:
the clock network (the buffers, inverters and clock gates from the clock
pin to the registers, 525 cells), the registers, and the rest as logic. The
sum must agree with the timer's own report within 0.1%.

The analysis fails on a missing tool or input, a line of the SAIF that it
cannot parse, fewer than 16 tile scopes, a tile with unknown bits or without
toggles on its clock, its chain valid or its chain data, a register or
clock gate without its signal bit, a share of annotated driver pins below
the floor, or a sum that disagrees with the report.

Results
-------

Figures are in mW, from ``make tile-power`` on tile run T17 with the
bench's test ``workload``. The annotated share counts driver pins. The scaled column is
the tile's total times the ratio of sign-off's tile 0 to this analysis' tile
0 (0.7273). The last column scales each group by its own ratio (register
0.9583, clock 1.0000, logic 0.5764). Both scaled columns are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 9 9 9 10 9 9 8 8 11 11

   * - tile
     - annotated
     - total
     - internal
     - switching
     - leakage
     - register
     - clock
     - logic
     - scaled
     - by group
   * - 0
     - 17.7%
     - 28.661
     - 17.443
     - 11.128
     - 0.090
     - 7.950
     - 3.042
     - 17.669
     - 20.845
     - 20.845
   * - 1
     - 17.7%
     - 27.965
     - 17.002
     - 10.872
     - 0.090
     - 7.741
     - 3.014
     - 17.209
     - 20.339
     - 20.352
   * - 2
     - 17.7%
     - 27.268
     - 16.571
     - 10.607
     - 0.090
     - 7.550
     - 2.981
     - 16.738
     - 19.832
     - 19.864
   * - 3
     - 17.7%
     - 26.333
     - 16.001
     - 10.242
     - 0.090
     - 7.297
     - 2.947
     - 16.089
     - 19.152
     - 19.213
   * - 4
     - 17.7%
     - 25.700
     - 15.609
     - 10.001
     - 0.091
     - 7.117
     - 2.913
     - 15.670
     - 18.692
     - 18.766
   * - 5
     - 17.7%
     - 24.742
     - 15.024
     - 9.627
     - 0.091
     - 6.857
     - 2.878
     - 15.007
     - 17.995
     - 18.099
   * - 6
     - 17.7%
     - 23.799
     - 14.451
     - 9.257
     - 0.091
     - 6.608
     - 2.844
     - 14.347
     - 17.309
     - 17.446
   * - 7
     - 17.7%
     - 23.121
     - 14.030
     - 9.000
     - 0.091
     - 6.409
     - 2.809
     - 13.904
     - 16.816
     - 16.965
   * - 8
     - 17.7%
     - 22.356
     - 13.562
     - 8.702
     - 0.092
     - 6.198
     - 2.774
     - 13.383
     - 16.260
     - 16.428
   * - 9
     - 17.7%
     - 21.904
     - 13.270
     - 8.542
     - 0.092
     - 6.035
     - 2.739
     - 13.130
     - 15.931
     - 16.091
   * - 10
     - 17.7%
     - 20.921
     - 12.676
     - 8.153
     - 0.092
     - 5.770
     - 2.704
     - 12.447
     - 15.216
     - 15.408
   * - 11
     - 17.7%
     - 20.160
     - 12.205
     - 7.862
     - 0.093
     - 5.549
     - 2.669
     - 11.942
     - 14.662
     - 14.870
   * - 12
     - 17.7%
     - 19.063
     - 11.547
     - 7.423
     - 0.093
     - 5.260
     - 2.633
     - 11.170
     - 13.865
     - 14.112
   * - 13
     - 17.7%
     - 18.234
     - 11.036
     - 7.104
     - 0.094
     - 5.023
     - 2.597
     - 10.613
     - 13.262
     - 13.529
   * - 14
     - 17.7%
     - 17.599
     - 10.641
     - 6.864
     - 0.094
     - 4.825
     - 2.561
     - 10.212
     - 12.800
     - 13.072
   * - 15
     - 17.7%
     - 16.930
     - 10.223
     - 6.612
     - 0.095
     - 4.618
     - 2.525
     - 9.787
     - 12.313
     - 12.592

Tile 0 comes to 28.661 mW here against sign-off's 20.845 mW. Sign-off
annotates all 196,642 pins of the tile from a zero-delay run of its routed
netlist in the same workload. Here only the registers, clock gates, ports
and named nets carry simulated activity, and the timer propagates the rest
as if each cell's inputs were independent. That overstates the toggling in
the rotators' adder and XOR chains, so the logic group comes to 17.669 mW
against sign-off's 10.184 mW. The clock group, which rests on the clock
gates' simulated activity, agrees (3.042 mW against 3.042 mW), and the
registers are 4.3% above. The ratio between tiles is therefore the usable
result, and the scaled figures carry sign-off's level to each tile.

Tile 15, the least busy, has 59.1% of tile 0's power, 12.3 mW scaled (12.6 mW
by group). The power falls steadily from tile to tile.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - count
     - 16 tiles
     - rest of the macro
     - macro
   * - every tile at tile 0's activity (sign-off, top run T25)
     - 333.5
     - 67.6
     - 401.2
   * - each tile's own activity, scaled
     - 265.3
     - 67.6
     - 332.9
   * - each tile's own activity, scaled by group
     - 267.7
     - 67.6
     - 335.3
   * - every tile at tile 15's activity, scaled
     - 197.0
     - 67.6
     - 264.7

The rest of the macro is the top's own cells and its SRAMs as the top's
sign-off counts them, 401.2 mW less 16 times 20.845 mW. The macro's power on
the workload is therefore about 333 mW with each tile's own activity,
against 401.2 mW with every tile at tile 0's. The SRAMs' share rests on
their typical-only model, so every macro figure here is an estimate.

What it leaves out
------------------

- Glitches. Both this analysis and sign-off use activity without cell
  delays.
- The propagation error within a tile. Only the ratios between tiles are
  used, and they assume that the overstatement in the logic is the same
  share in every tile. The two scalings differ by 2.4 mW over the 16 tiles.
- Other workloads. The figures hold for the bench's sustained workload over
  its whole run, which includes the reset and the drain after the last
  snapshot, as sign-off's figure does.
- Other corners. Only TT is computed.
- The top's IR analysis. It still loads each tile with sign-off's 20.845 mW,
  which is the upper end of the range.
- A register whose QN does not drive an inverter back to its bit would get
  its duty the wrong way round. Its toggle rate would still be right, so
  only its leakage and internal power would shift.

Check on a bad input
--------------------

The analysis was run once on each of four bad inputs, and each run stopped
with exit status 2 from make:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - input
     - result
   * - ``POWER_TILE_DB`` naming a file that does not exist
     - ``TILE POWER FAIL missing input .../6_final_missing.odb``
   * - the workload's SAIF with ``(TC`` changed to ``(TQ`` on tile 3's
       ``chain_in_valid``
     - ``TILE POWER FAIL unparsed line 407832 of .../damaged_line.saif``
   * - the workload's SAIF with every toggle count of tile 9 set to zero
     - ``TILE POWER FAIL tile 9 has no activity``
   * - ``POWER_SHARE_FLOOR=50``
     - ``TILE POWER FAIL tile 0: 17.7% of driver pins annotated, below the
       floor of 50%``
