Flat parasitics joined at the strip pins
=======================================

The flat sessions at the top (flat timing, the clock check, the port budgets
and the SRAM read paths) read the top's SPEF and, under each strip instance,
the strip's SPEF. OpenSTA keeps one parasitic network for a net, so a net that
crosses a strip pin got the wire of one level only:
``report_parasitic_annotation`` listed 1,102 partially annotated drivers in
every session. Among them were ``dump_data``, ``scan_out`` and ``dump_shift``
with up to about 100 fF beyond the pin, and each strip's ``core_clk`` net
with 122 fF.

Fix
---

- ``scripts/join_spef.py`` joins the top's extracted SPEF and the strip's, once
  for each instance and corner, into one SPEF of the flat design. Every net
  that crosses a strip pin becomes one network, with the top's part and the
  strip's part meeting at one node for the pin. A strip output that the top
  leaves unconnected keeps its own part under the top's net name, and a strip
  input that reaches nothing inside keeps the top's part alone. Nothing is
  extracted again.
- It stops on differing units or header settings, on a pin that one side
  names and the other lacks, and on a net that the top's netlist connects but
  its SPEF does not name. ``tests/spef_join/run.sh`` (in ``make test``) shows
  each of these failing on a small pair of files and the good pair joining.
- ``make flat-parasitics`` writes the three corners'
  ``build/flat_parasitics/correlator_core_<corner>.spef``, joining again only
  when an input's content changed. The clock check, flat timing, the port
  budgets and the SRAM read paths depend on it at the top.
- Every flat session reads the joined SPEF and stops if
  ``report_parasitic_annotation`` lists a partially annotated driver.
  ``tests/reports/run.sh`` shows a session stopping on the top's own SPEF.

On the build of 54527d1 the join writes 94,205 nets, 1,102 of them across
1,468 pins of the 4 strips, and every session reads 0 partially annotated
drivers. The unannotated drivers (3,636) are the same list before and after:
outputs with no net, such as unused ``Q_N`` pins.

Before and after
----------------

Both columns are the build of 54527d1. Before is that build's record, with
each level's SPEF read on its own. After is the same build's final netlists
and SPEF read by the scripts of 399c8bf with the joined SPEF, and with the
constraints of 836e3ae, whose port delays count from the first register by
name within 0.5% of the mean arrival rather than the nearest one.

.. list-table:: Flat timing, worst slack (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, ss
     - +0.838
     - +0.805
     - +0.361
     - +0.361
   * - func, ff
     - +4.052
     - +4.027
     - +0.071
     - +0.071
   * - mbist, ss
     - +0.838
     - +0.805
     - +0.361
     - +0.361
   * - mbist, ff
     - +4.052
     - +4.027
     - +0.071
     - +0.071
   * - shift, ss
     - +14.716
     - +14.716
     - +0.361
     - +0.361
   * - shift, ff
     - +17.808
     - +17.808
     - +0.071
     - +0.071

The worst setup path starts at the input ``vis_ready``, whose delay counts from
a register at the mean clock arrival over all registers. The strips' later
clock (below) raises that mean by 53 ps at ss, and the new reference register
may lie up to 20 ps from it, so the path loses 33 ps. The worst hold path lies
inside ``u_strip0`` and does not change.

.. list-table:: Stream paths between strips, func, worst slack (ns)
   :header-rows: 1

   * - Stream
     - Setup at ss, before
     - after
     - Hold at ff, before
     - after
   * - u_strip0 to u_strip1, down
     - +4.981
     - +4.917
     - +0.595
     - +0.610
   * - u_strip1 to u_strip2, down
     - +4.869
     - +4.845
     - +0.593
     - +0.586
   * - u_strip2 to u_strip3, down
     - +4.982
     - +4.929
     - +0.595
     - +0.600
   * - u_strip1 to u_strip0, up
     - +4.816
     - +4.745
     - +0.611
     - +0.616
   * - u_strip2 to u_strip1, up
     - +4.800
     - +4.683
     - +0.569
     - +0.593
   * - u_strip3 to u_strip2, up
     - +4.762
     - +4.658
     - +0.611
     - +0.622

.. list-table:: core_clk insertion, derates off (ns)
   :header-rows: 1

   * - Sinks
     - Mean at ss, before
     - after
     - Skew at ss, before
     - after
     - Mean at ff, before
     - after
   * - Domain
     - 4.269
     - 4.322
     - 0.687
     - 0.735
     - 1.596
     - 1.620
   * - u_strip0
     - 4.306
     - 4.354
     - 0.352
     - 0.352
     - 1.611
     - 1.634
   * - u_strip1
     - 4.306
     - 4.345
     - 0.352
     - 0.352
     - 1.611
     - 1.630
   * - u_strip2
     - 4.257
     - 4.333
     - 0.352
     - 0.352
     - 1.591
     - 1.625
   * - u_strip3
     - 4.257
     - 4.339
     - 0.352
     - 0.352
     - 1.591
     - 1.628
   * - Top's own flops
     - 4.198
     - 4.198
     - 0.629
     - 0.629
     - 1.567
     - 1.567
   * - ``vis_*`` flops
     - 3.834
     - 3.834
     - 0.014
     - 0.014
     - 1.450
     - 1.450

Each strip's clock now arrives 39 to 82 ps later at ss, since its ``core_clk``
net carries the top's wire and the strip's together, and the domain's skew at
ss rises from 0.687 ns to 0.735 ns, within the check's 0.8 ns. Domain skew at ff
is 0.274 ns (0.250 ns before).

.. list-table:: The top's use of each strip port group, func (ns)
   :header-rows: 1

   * - Group
     - Setup used at ss, before
     - after
     - Hold used at ff, before
     - after
   * - ``row_``
     - 3.746
     - 3.747
     - +0.068
     - +0.045
   * - ``down_in_``
     - 1.713
     - 1.706
     - +0.105
     - +0.087
   * - ``up_in_``
     - 1.739
     - 1.803
     - +0.027
     - -0.005
   * - ``down_out_``
     - 6.094
     - 6.069
     - +0.474
     - +0.459
   * - ``up_out_``
     - 6.239
     - 6.273
     - +0.434
     - +0.451
   * - ``dump_data``
     - 5.145
     - 5.238
     - +0.284
     - +0.309
   * - ``dump_shift``
     - 3.439
     - 3.374
     - +0.263
     - +0.246
   * - ``core_rst_n``
     - 6.239
     - 6.194
     - +1.088
     - +1.076
   * - ``scan_in``
     - 3.772
     - 3.773
     - +0.144
     - +0.141
   * - ``scan_out``
     - 4.790
     - 4.909
     - +0.046
     - +0.075

The strip's port budgets of release 1.1 are set from the "after" column
(doc/integration.rst). The SRAM read paths lie in the top and do not change:
``dout1`` setup at ss is +4.693 ns at station 6 before and after.

The after reports are in ``runs/reports_54527d1_joined``: port budgets (against
the 1.0 budgets), flat timing and SRAM read paths. Each was run with
``--build`` set to the folder of the build of 54527d1 outside this checkout,
whose path the generated text names.

Not done
--------

- The join keeps the coupling capacitance of each file as it was extracted,
  one level at a time, so coupling between a top wire and a strip wire that
  lie close across the strip's edge is in neither file.
- The sign-off command's own top-level timing reads the strips by their
  Liberty views and is not changed by this.
