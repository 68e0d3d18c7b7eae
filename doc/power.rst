Power by tile
=============

Sign-off computes the tile's power once, from tile 0's activity in the
sustained workload, and the top's sign-off gives every hardened tile that
figure. Tile runs T24 and T25 have 15.661 mW, so the top's 318.1 mW (top
run T30) counts all 16 tiles as busy as tile 0.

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
- the gated clock and enable of every clock gate (392 with the clock tree's
  copies in tile run T24, which share the original's enable);
- the clock, the ports and the nets that keep a signal's name.

That is 15.6% of the tile's driver pins in tile run T24 (17.7% in T17). The timer propagates the rest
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

Figures are in mW, from ``make tile-power`` on tile run T24, the tile of
release 1.2, with the bench's test ``workload``; tile run T25 gave the same
figures. The annotated share counts
driver pins. The scaled column is the tile's total times the ratio of
sign-off's tile 0 to this analysis' tile 0 (0.7519). The last column scales
each group by its own ratio (register 0.9550, clock 1.0000, logic 0.5598).
Both scaled columns are estimates.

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
     - 15.6%
     - 20.828
     - 10.894
     - 9.888
     - 0.047
     - 6.890
     - 2.905
     - 11.033
     - 15.661
     - 15.661
   * - 1
     - 15.6%
     - 20.335
     - 10.637
     - 9.651
     - 0.047
     - 6.713
     - 2.878
     - 10.744
     - 15.291
     - 15.304
   * - 2
     - 15.6%
     - 19.823
     - 10.379
     - 9.398
     - 0.047
     - 6.549
     - 2.845
     - 10.429
     - 14.906
     - 14.938
   * - 3
     - 15.6%
     - 19.179
     - 10.056
     - 9.076
     - 0.047
     - 6.337
     - 2.812
     - 10.031
     - 14.421
     - 14.478
   * - 4
     - 15.6%
     - 18.751
     - 9.834
     - 8.870
     - 0.047
     - 6.185
     - 2.778
     - 9.787
     - 14.099
     - 14.164
   * - 5
     - 15.6%
     - 18.084
     - 9.500
     - 8.537
     - 0.047
     - 5.967
     - 2.745
     - 9.372
     - 13.598
     - 13.690
   * - 6
     - 15.6%
     - 17.422
     - 9.172
     - 8.202
     - 0.047
     - 5.758
     - 2.711
     - 8.953
     - 13.100
     - 13.222
   * - 7
     - 15.6%
     - 16.951
     - 8.927
     - 7.977
     - 0.047
     - 5.588
     - 2.677
     - 8.687
     - 12.746
     - 12.876
   * - 8
     - 15.6%
     - 16.412
     - 8.651
     - 7.713
     - 0.048
     - 5.405
     - 2.643
     - 8.364
     - 12.340
     - 12.487
   * - 9
     - 15.6%
     - 16.072
     - 8.461
     - 7.563
     - 0.048
     - 5.263
     - 2.608
     - 8.200
     - 12.085
     - 12.225
   * - 10
     - 15.6%
     - 15.390
     - 8.119
     - 7.223
     - 0.048
     - 5.042
     - 2.574
     - 7.774
     - 11.572
     - 11.741
   * - 11
     - 15.6%
     - 14.867
     - 7.849
     - 6.970
     - 0.048
     - 4.855
     - 2.539
     - 7.472
     - 11.179
     - 11.359
   * - 12
     - 15.6%
     - 14.120
     - 7.478
     - 6.594
     - 0.048
     - 4.615
     - 2.505
     - 7.001
     - 10.618
     - 10.831
   * - 13
     - 15.6%
     - 13.542
     - 7.181
     - 6.313
     - 0.048
     - 4.413
     - 2.470
     - 6.660
     - 10.183
     - 10.412
   * - 14
     - 15.6%
     - 13.070
     - 6.930
     - 6.091
     - 0.048
     - 4.241
     - 2.435
     - 6.394
     - 9.828
     - 10.064
   * - 15
     - 15.6%
     - 12.605
     - 6.681
     - 5.875
     - 0.048
     - 4.062
     - 2.399
     - 6.143
     - 9.478
     - 9.718

Tile 0 comes to 20.828 mW here against sign-off's 15.661 mW. Sign-off
annotates every pin of the tile from a zero-delay run of its routed
netlist in the same workload. Here only the registers, clock gates, ports
and named nets carry simulated activity, and the timer propagates the rest
as if each cell's inputs were independent. That overstates the toggling in
the rotators' adder and XOR chains, so the logic group comes to 11.033 mW
against sign-off's 6.176 mW. The clock group, which rests on the clock
gates' simulated activity, agrees (2.905 mW against 2.905 mW), and the
registers are 4.7% above. The ratio between tiles is therefore the usable
result, and the scaled figures carry sign-off's level to each tile.

The annotated share fell from 17.7% of the driver pins in tile run T17 to
15.6% in T24, because the area mapping gives the tile more, smaller logic
cells around the same registers. The floor of 15% still holds.

Tile 15, the least busy, has 60.5% of tile 0's power, 9.5 mW scaled (9.7 mW
by group). The power falls steadily from tile to tile.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - count
     - 16 tiles
     - rest of the macro
     - macro
   * - every tile at tile 0's activity (sign-off, top run T30)
     - 250.6
     - 67.5
     - 318.1
   * - each tile's own activity, scaled
     - 201.1
     - 67.5
     - 268.6
   * - each tile's own activity, scaled by group
     - 203.2
     - 67.5
     - 270.7
   * - every tile at tile 15's activity, scaled
     - 151.6
     - 67.5
     - 219.1

The rest of the macro is the top's own cells and its SRAMs as the top's
sign-off counts them, 318.1 mW less 16 times 15.661 mW (``make tile-power``
on tile run T25 and top run T30; the tile figures equal those of T24). The
macro's power on the workload is therefore about 269 mW with each tile's
own activity, against 318.1 mW with every tile at tile 0's. On top run T27,
the top of release 1.2, the rest was 68.0 mW and the macro 269.1 mW. The SRAMs' share rests on
their typical-only model, so every macro figure here is an estimate.

On release 1.1 (tile run T17, top run T25) the same analysis gave tile 15
59.1% of tile 0 and the macro about 333 mW against 401.2 mW.

What it leaves out
------------------

- Glitches. Both this analysis and sign-off use activity without cell
  delays.
- The propagation error within a tile. Only the ratios between tiles are
  used, and they assume that the overstatement in the logic is the same
  share in every tile. The two scalings differ by 2.1 mW over the 16 tiles.
- Other workloads. The figures hold for the bench's sustained workload over
  its whole run, which includes the reset and the drain after the last
  snapshot, as sign-off's figure does.
- Other corners. Only TT is computed.
- The top's IR analysis. It still loads each tile with sign-off's 15.661 mW,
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
