Strip back end from placement to GDS
====================================

This run took the placed strip (``3_place.odb``, 19,640 synthesized cells,
core 1295.36 x 323.68 um) through scan stitching, the clock tree, global and
detailed routing, fill and the final views, and then ran the whole sign-off.
The stages were run with ``make scan cts grt route final final-views
route-image BLOCK=correlator_strip THREADS=4`` and the sign-off with
``signoff run signoff/correlator_strip.toml --out build/signoff_strip_full``.
Every stage from the clock tree on times the slow corner (ss_100C_1v60, max RC)
and the fast corner (ff_n40C_1v95, min RC) together.

Scan chains
-----------

The scan pins sit together low on the west edge, so each chain takes a
horizontal lane of the core with an equal share of the flops. It runs east
along the lower half of its lane and back west along the upper half, in a
serpentine over vertical stripes about 16 um wide. The chains replace the tie
cells that drove ``scan_out`` in the RTL. The scan enable tree took 43 buffers.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Flop-to-flop wire (um)
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 919
     - 10,943
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - 919
     - 10,959
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - 919
     - 11,249
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - 919
     - 10,850
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - 919
     - 10,915

All 4,595 flops are on a chain and the lengths are equal
(``reports/4_1_scan_chains.rpt``).

Clock tree
----------

The first tree started behind the ``buf_4`` port buffer that placement had put
on ``core_clk``. That buffer drove the wire to the tree's root and cost 0.73 ns
at ss::

     2    0.18    0.77    0.73    0.76 ^ core_clk_port_buffer390/X (sky130_fd_sc_hd__buf_4)

We made it a ``clkbuf_16``. Swapped before the tree, it stopped the tree
builder, which took the net behind a clock buffer for a finished tree
(``TritonCTS found 34 clock nets`` in place of 36, and a setup slack of
-19.3 ns on the unbuffered net). The swap is therefore made right after
``clock_tree_synthesis``.

A first try at repairing shift-mode hold read ``shift.sdc`` after ``func.sdc``
in one session. Reading ``func.sdc`` again then left the 20 ns ``scan_in``
input delay under the 12.5 ns clock, a false -10.2 ns setup miss, and that
delay can't be removed once it has a reference pin. Hold is now repaired once
in the functional mode with ``scan_en`` and ``test_mode`` released, which
covers the shift paths too. This added 167 ``dlygate4sd3_1`` cells, among them
one behind each ``row_``, ``down_in_`` and ``up_in_`` input (0.36 ns at ff).

Sign-off measured a mean clock arrival of 2.44 ns at ss (1.37 ns at tt, 0.92 ns
at ff), 0.32 ns of skew, 0.12 ns of port register skew against the 0.3 ns
limit and a clock pin slew of 89 ps at tt. With the extracted ss parasitics,
the 1,728 shadow registers behind their clock gates have a mean arrival of
2.55 ns and the 2,867 free registers one of 2.37 ns. That offset is most of
the skew.

Routing
-------

Global routing used the layer adjustments 0.6, 0.45, 0.2 and 0.15 on met1 to
met4 and had no overflow::

    met1             40200         26406           65.69%             0 /  0 /  0
    met4             44462          3915            8.81%             0 /  0 /  0
    Total           214711         75994           35.39%             0 /  0 /  0

``repair_antennas -ratio_margin 30`` placed 84 diodes after global routing.
One net stayed open there, the met3 root wire of ``core_clk`` (side area ratio
520 against 400), and detailed routing cleared it. Detailed routing took
10 minutes 42 seconds, from 6,761 violations to 0. Its antenna check then
found two nets, four more diodes were placed and the router's second pass
ended at 0 violations and 0 antenna faults.

Timing at global routing read 1.3 ns worse for setup than after the tree,
and extraction gave most of it back. The estimate from global routes is
pessimistic on this block.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack ss (ns)
     - Hold slack ss (ns)
     - Hold slack ff (ns)
     - Area (um2)
   * - ``3_place``, ideal clock
     - +2.20
     - -0.07
     - not timed
     - 218,338
   * - ``4_1_scan``, ideal clock
     - +2.16
     - -0.07
     - not timed
     - 219,552
   * - ``4_cts`` before repair
     - +1.99
     - -0.22
     - -0.29
     - not recorded
   * - ``4_cts`` after repair
     - +2.00
     - +0.38
     - +0.08
     - 234,629
   * - ``5_1_grt``
     - +0.68
     - +0.37
     - +0.08
     - 234,844
   * - ``6_final``, extracted
     - +1.96
     - +0.38
     - +0.08
     - 234,854
   * - sign-off, both modes
     - +1.963
     - +0.234
     - +0.071
     - 227,815 (cells only)

TNS was 0 at every stage after repair. Area is from ``report_design_area``
(taps included) and utilization ended at 56%.

Sign-off
--------

The run ended ``SIGNOFF FAIL``. Placement, grid, routing (0 router
violations, 556,479 um of wire), antenna, DRC (0 markers), LVS, power
(22.9 mW), IR drop, slack, clocks, electrical, SDC, exceptions, equivalence
and the RTL match all passed. These checks failed:

- ``structure``: ``4 constant outputs not listed under [[allow]] what =
  "constant_output": dump_data[0], dump_data[28], dump_data[56],
  dump_data[84]``. Each product term is odd and every sum of two is even, so
  bit 0 of each accumulator is always 0 and synthesis removed those flops.
- ``structure``: ``1 unread inputs not listed under [[allow]] what =
  "unread_input": test_mode``.
- ``constrained``: ``input_delay/func: 5 inputs have no set_input_delay:
  scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4]``. The stitched
  chains give ``scan_in`` loads, and only ``shift.sdc`` sets its delay.
- ``bench``, ``coverage``, ``mutants`` and ``gatesim``: run
  ``test=reset_ring,seed=9`` fails on the RTL and on both netlists, ``register
  01 reads 00002aaa, expected 00005555``. It fails on the RTL too, so it is
  not a fault of the layout.
- ``record``: ``runs/signoff.csv has no row for correlator_strip``.

Sign-off after the fixes
------------------------

The constant lowest dump bits and the unread ``test_mode`` were listed under
``[[allow]]`` with their reasons, ``scan_in`` got a functional input delay of
0.1 to 1.0 ns with a matching port entry in the strip's configuration, and
the bench's ring-reset sweep was corrected. The layout was not rebuilt: none
of these changes touch it, and the new input delay reaches only scan mux
inputs that case analysis turns off in the functional mode.

``signoff run signoff/correlator_strip.toml --record`` on the same final
database then ended::

  SIGNOFF PASS correlator_strip: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

with setup slack +1.963 ns, hold slack +0.071 ns, 22.9 mW and 227,815 um2 of
cells. The figures are recorded in ``runs/signoff.csv``. The run before it
failed only ``sdc``, on the missing port entry for ``scan_in`` in the
functional mode.

Not checked
-----------

- The scan shift simulation through the chains was not run. The chains were
  traced through the netlist once (five chains of 919 flops from each
  ``scan_in`` to its ``scan_out``), but that trace is not part of the flow.
- The chains are not recorded in the database's scan records, so the
  floorplan check reports them as not stitched yet.
- Flat timing across both levels, and the inter-strip hold paths that it
  covers, were not run.

.. image:: correlator_strip_route.png
