Drop along the top's supply mesh
================================

The top meshes M8 and M9 over the whole die. In top run T27 each rail has
13 horizontal M8 straps and 40 vertical M9 straps (14, and 42 or 43, on the
larger die of top run T25), all 1.6 um wide at a pitch of 21.6 um, and the
M9 straps are the supply pins. Where two
straps of one rail cross, a V8 array of 196 cuts joins them. The M7 straps,
10.8 um apart, reach each M8 strap of their rail through a V7 array of 147
cuts, and they carry the whole current of the macro down to the tiles and
the top region.

What sign-off counts
--------------------

The kit's technology LEF gives no layer a resistance. Sign-off then takes
each layer's from the platform's RC settings, and gives M8 and M9, which
have none there, the value of M7, 0.401 ohm a square. Its IR script for top
run T25 lists M8 and M9 at 0.401 ohm a square and V8 at 6.3 ohm a cut. It
feeds each net over its M9 pins along their whole length. The sign-off
figures of top run T25, 0.821% (5.75 mV) on ``VDD`` and 0.845% (5.91 mV) on
``VSS``, therefore include the drop along M8 and through V8. By the same
feed, M9 carries no drop.

The flow's layer parasitics give M8 8.4e-3 and M9 8.9e-3 kohm/um, which
are the platform's OpenRCX rules at the 40 nm minimum width. OpenROAD
stores them in the database as 0.336 and 0.356 ohm a square, and the
flow's own power-grid analysis reads those. Sign-off replaces them with its
0.401.

Running the check
-----------------

Run ``make mesh-drop`` from the project's root. It reads the routed top and
the top's sign-off run, writes ``build/mesh/mesh_drop.log``, prints its
progress and ends with ``MESH DROP PASS`` or ``MESH DROP FAIL``. The target
fails unless the log holds the pass line. It runs in about 12 s.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - make variable
     - default
   * - ``MESH_ODB``
     - ``6_final.odb`` of the top flow
   * - ``MESH_SIGNOFF``
     - ``build/signoff/sic_top``, the top's sign-off run, from which
       ``report.json``, ``power/instances.tsv`` and ``ir/VDD.tcl`` and
       ``ir/VSS.tcl`` are read
   * - ``MESH_SHEET_OHMS``
     - 0.401, the assumed resistance of M8 in ohm a square (M7's)
   * - ``MESH_VIA_OHMS``
     - 6.3, the resistance of one V8 cut in ohm
   * - ``MESH_MACRO_MW``
     - ``sic_tile 20.85 fakeram_256x128 4.0``, the power that sign-off
       adds to each instance of a macro
   * - ``MESH_VOLTS``, ``MESH_BUDGET_PCT``
     - 0.7 V and 1.0%, the supply and the top's share of the drop

Model
-----

The script finds each rail's M8 straps, M9 pins and V7 and V8 arrays in the
database, and fails when a rail has none of one of them or when a V8 array
lies on no M9 pin. Each M8 strap becomes a line of resistors whose nodes
are its V8 and V7 arrays in x order. A V8 array ties its node to the supply
through the resistance of one cut divided by its cuts, since the M9 pins
stay at the supply as sign-off feeds them. M9 therefore needs no
resistance.

The current is the top's power at 0.7 V. The power of each instance comes
from the sign-off power report. A tile stands in that report at 0 W and an
SRAM at its Liberty power only, so the script adds 20.85 mW to each tile
(its own run, tile run T17) and 4 mW to each SRAM, as sign-off does. The
sum must lie within 1% of the sign-off figure, 401.2 mW (573.2 mA) in top
run T25, or the script fails. Each instance's current goes to the nearest
V7 array, found as the nearest strap in y and then the nearest array on
that strap in x. A macro's current is spread over its area.

The figure is meant as an upper bound on the drop from the M9 pins to the
V7 arrays. M7 and the grid below are left out, so no current is shared
between V7 arrays and the load of the SRAMs stays where they stand, and the
sheet resistance is M7's, above the 0.338 of the OpenRCX rules.

The drop that sign-off's own resistances leave out is what the check adds
to sign-off's figure. The script solves each strap twice, at
``MESH_SHEET_OHMS`` and at the M8 and V8 values in sign-off's IR script, and
adds the largest difference between the two drops at any node. It also
prints the whole mesh drop added to sign-off's figure, which counts the
mesh twice.

Results
-------

The figures below come from top run T27, the top of release 1.2, and the
sign-off run of its database (``--record``, every check but DRC). The SRAM
power rests on the 4 mW that the specification assumes, so these figures
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 18 28 16 14 12

   * - rail
     - sign-off
     - mesh alone, at most
     - beyond sign-off
     - sum
     - share
   * - ``VDD``
     - 0.603%
     - 0.353% (2.47 mV), at (79.2, 223.7) over SRAM 2
     - 0.000%
     - 0.603%
     - 1.0%
   * - ``VSS``
     - 0.817%
     - 0.361% (2.53 mV), at (78.1, 220.5) over SRAM 2
     - 0.000%
     - 0.817%
     - 1.0%

On top run T30, the top of the mended design, the same check passed with
sign-off's 0.554% on ``VDD`` and 0.836% on ``VSS`` and the mesh alone at
0.353% (2.47 mV) and 0.361% (2.53 mV), for 318.1 mW (454.4 mA). Its worst
points, at (79.2, 94.1) and (78.1, 90.9) um, lie in the top region as in
T27. The sweep of the M8 resistance below was not repeated on T30.

At M7's resistance the check passes, because sign-off already counts the
mesh at that value. Adding the whole mesh to sign-off's figure would give
0.956% and 1.178%. The mesh's worst point lies over the SRAMs in the top
region, whose load is the top's cells and the SRAMs' assumed power, so it
did not move from top run T25 (401.2 mW, tiles of tile run T17) to T27
(318.5 mW, 455.1 mA, tiles of tile run T24). In the model the largest V7
array draws 1.62 mA.

The result depends on the assumed resistance of M8 (top run T27):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``MESH_SHEET_OHMS``
     - ``VDD``
     - ``VSS``
   * - 0.338 (OpenRCX rules)
     - 0.603%, pass
     - 0.817%, pass
   * - 0.401 (M7, default)
     - 0.603%, pass
     - 0.817%, pass
   * - 0.56
     - 0.738%, pass
     - 0.955%, pass
   * - 0.61
     - 0.781%, pass
     - 0.999%, pass
   * - 0.615
     - 0.785%, pass
     - 1.003%, fail

The top's share therefore holds while M8 stays under about 0.61 ohm a
square, 52% above M7. On top run T25 the same sweep gave about 0.578 ohm a
square (``VSS`` at 0.845% in sign-off).

Failing cases
-------------

The check was run once on a copy of the routed database of top run T25 from
which every M8 shape of ``VDD`` and ``VSS`` had been removed with
``odb::dbSBox_destroy``. It stopped with
``MESH DROP FAIL VDD has no M8 strap in .../no_m8.odb`` and a non-zero exit.
With ``MESH_SHEET_OHMS=0`` it stopped with
``MESH DROP FAIL MESH_SHEET_OHMS is '0', not a positive number``. A power
report of zeros gave ``the load map ... draws no current``, and a missing
database ``no file ...``. With ``MESH_SHEET_OHMS=0.6`` it failed on the
budget, ``VSS`` at 1.018%.
