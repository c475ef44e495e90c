Strip placement at ACC_WIDTH 28
===============================

Run: ``make image BLOCK=correlator_strip THREADS=6`` (synthesis, floorplan,
global placement, repair and detailed placement), on the commit that sets
``ACC_WIDTH`` to 28. Timing is at ss_100C_1v60 with ideal clocks, scan flops in,
5% OCV, 0.4 ns setup uncertainty and wire parasitics estimated from placement.

The strip synthesized to 19,640 cells. The floorplan sized the core from the
scan-replaced cell area (209,493 um2) at 50% utilization and a 4:1 aspect
ratio, which gave a core of 1295.36 x 323.68 um inside a 1304.56 x 334.56 um
die. Placement ended at 52% utilization after port buffers and repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ACC_WIDTH 24 (earlier try)
     - ACC_WIDTH 28
   * - Core (um)
     - 1212.56 x 304.64
     - 1295.36 x 323.68
   * - Setup WNS, worst slack (ns)
     - 0.00, +1.83
     - 0.00, +2.20
   * - Hold worst slack, ideal clocks (ns)
     - not recorded
     - -0.07 (TNS -0.70)
   * - Placed utilization
     - 52%
     - 52%

The worst setup path is the accumulator loop into the shadow register::

  Startpoint: g_row[0].g_column[14].u_cell.imag_accumulator[1]_reg
  Endpoint: g_row[0].g_column[14].u_cell.imag_shadow[26]_reg
                                    11.702   data required time
                                    -9.504   data arrival time
                                     2.198   slack (MET)

The wider accumulator did not cost slack. The accumulator adder is carry-select,
so four more bits add one select stage and not a longer carry chain, and the
larger outline gave the placer more room.

The hold misses come from the row and stream inputs, whose budget allows an
arrival 0.25 ns before the clock edge. They are left for the clock-tree stage,
where the strip adds its own hold delay behind those inputs.

Placement by column follows the grid: each column's 246 to 262 cells sit in a
band about 100 um wide, in column order from west to east
(``reports/3_place_groups.rpt``).

The floorplan check (``scripts/check_floorplan.py``) passed every item on this
database: 50.0% at floorplan, aspect 4.002:1, 383 of 383 pins on their edge,
120 north-south pin pairs at the same x, signal layers met1 to met4, supply pins
on met4, 4,595 of 4,595 flops scan, 5,626 taps in 119 of 119 rows. The early
sign-off run (``signoff run signoff/correlator_strip.toml --early``) ended
PARTIAL with lock, placement (taps), constrained, exceptions and sdc passed.

Not checked here: clock tree, routing, parasitic extraction and the fast
corner.

.. image:: correlator_strip_place.png
