Cell counts by accumulator width
================================

Run: ``make cells BLOCK=correlator_strip`` and ``make cells BLOCK=correlator_core``,
which synthesize each width from a build copy of the package with the flow's
synthesis script (slow-corner mapping, no flattening of the strip into the top).
The count is the ``cells`` line of ``reports/synth_stat.txt``, before scan
replacement, port buffers and taps. The top counts its logic alone, with the
strip as a hardened cell.

.. list-table::
   :header-rows: 1

   * - ACC_WIDTH
     - Strip
     - Four strips
     - Top
     - Total
   * - 20
     - 14,661
     - 58,644
     - 7,384
     - 66,028
   * - 22
     - 16,117
     - 64,468
     - 7,411
     - 71,879
   * - 24
     - 17,299
     - 69,196
     - 7,425
     - 76,621
   * - 26
     - 18,410
     - 73,640
     - 7,500
     - 81,140
   * - 28
     - 19,640
     - 78,560
     - 7,541
     - 86,101

The size estimate is 85,500 cells in all (19,000 per strip and 9,500 at the
top). Width 28 comes nearest, 601 cells (0.7%) over, where width 26 is 4,360
under, so ``ACC_WIDTH`` is set to 28. The strip then lands 3% above its own
estimate and the top 21% below its own.

The top was synthesized against the strip's timing view from its width-28
placement, so at the other widths the top's ``dump_data`` nets meet wider strip
pins than they drive. The top counts at those widths are therefore close
estimates, and the width-28 count is exact.
