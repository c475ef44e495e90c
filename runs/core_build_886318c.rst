The build of 886318c: both levels to sign-off
=============================================

The build that release 1.0's first figures came from, at c4bbc2f. The README's figures now come
from the build of 54527d1, a clean checkout of one commit (``core_build_54527d1.rst``).

How it was built
----------------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` started at 20:33 from a
clean checkout of 1a28ebc. The strip went from synthesis to GDS by 21:17 and
gave SIGNOFF PASS (29 checks), its hand-off views equal to the committed
ones. The top was synthesized at 21:31 and routed by 22:52. Its final stage
then read the routed database without the ECO round, since the strip's
``FINAL_SOURCE`` was exported to the top's make (``core_closure.rst``,
section "One build"). 886318c fixes the makefile and has the ECO round read
the clock branches with derates off; the checkout was brought to 886318c
with ``git pull``, and ``make final clock-report core-route-image
BLOCK=correlator_core THREADS=6`` and ``make handoff-core THREADS=6`` ran the
round, the final stage, the GDS, the clock report, the picture and the views
(23:06 to 23:46). make kept every earlier stage, since neither commit
changes their inputs. The core views were committed at 0b33f2d, together
with the pending rows that the build no longer fails, and the checkout was
brought to 0b33f2d for the sign-off runs and the project's checks. No build
from a clean checkout of 886318c itself has run.

The routed database is the same, byte for byte, as that of trial v15 on the
same flow; the ECO round of trial v16 on that database, with the same
``eco.tcl``, routed its changed nets differently (2,821 against 2,846
violations in its first pass) and came out within 0.003 ns and 0.002 ns of
this build's setup and skew, so the round does not repeat exactly.

Sign-off
--------

``signoff run signoff/correlator_core.toml --record -j 4`` (signoff 1.6d):
SIGNOFF PASS, 31 checks passed, with frozen, faults and record not
applicable. ``signoff run --release`` on the strip (``--out
build/signoff_release/correlator_strip``): SIGNOFF PASS, 30 checks.
``signoff run --release`` on the core (``--out build/signoff_release/correlator_core``): SIGNOFF PASS, 32 checks passed, with frozen and faults not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Strip
   * - Setup at ss; hold at ff, every mode (ns)
     - +0.917; +0.185
     - +1.516; +0.071
   * - Clock pin slew at tt
     - 148.7 ps, none of 3,255 pins over 150 ps
     - 93.1 ps
   * - Registers on port paths from their mean at ss (limit 0.5 ns)
     - 0.369 ns
     - 0.175 ns
   * - Slew, capacitance, antennas, routing, drc, lvs
     - none over, clean
     - none over, clean
   * - Power at tt on ``test=workload,seed=1``
     - 211.1 mW (strips at 22.8 mW each)
     - 22.8 mW
   * - Placed cells; cell area
     - 13,975; 193,795 um2 (standard cells)
     - 20,632; 227,733 um2
   * - Wire
     - 1.41 m
     - 0.56 m

Project checks
--------------

``make check-scan check-clocks flat-timing`` on each level and ``make
check-ir``, all passing:

- Scan: 20 chains of 1,068 to 1,069 flops at the top (0.09% spread), each
  flushed with 128 bits on the final netlists; the strip's 5 chains of 919.
- Clocks across both levels, derates off, propagated (``scripts/check_clocks.py``):

  .. list-table::
     :header-rows: 1

     * - Corner
       - Sinks
       - Insertion, earliest to latest (ns)
       - Skew (ns, limit 0.8)
       - ``vis_*`` flops (ns, limit 4.2 at ss)
     * - ss
       - 21,538
       - 3.825 to 4.514
       - 0.689
       - 3.825 to 3.840
     * - ff
       - 21,538
       - 1.415 to 1.666
       - 0.251
       - -

  The strips' own registers span 0.352 ns at ss (4.162 to 4.514 ns in
  ``u_strip0``), the top's 3,158 sinks 0.625 ns.
- Flat timing across both levels in func, shift and mbist at ss and ff:
  passes, worst setup +0.839 ns at ss (``vis_ready`` to ``vis_data[41]_reg``)
  and hold +0.071 ns at ff inside ``u_strip0``; the worst paths of each mode and the stream paths between strips
  by name are in ``reports_886318c/flat_timing_record.rst``.
- IR: VPWR 0.0082% in the strip and 0.0483% in the top, 0.0564% together;
  VGND 0.0072% and 0.0528%, 0.0600% together, against 1.0%, 2.0% and 3.0%.

Clock branches
--------------

``make clock-report`` (``6_final_clock_tree.rpt``) on the final extraction at
ss, read with the constraints' derates (1.05 late), so about 5% above the
clock check's figures; the strips are their clock pins plus the routed
strip's own mean insertion. Insertion in ns:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - strips
     - 4
     - 4.380
     - 4.388
     - 4.398
   * - sram (SRAM clock pins, estimate)
     - 16
     - 4.352
     - 4.504
     - 4.673
   * - gates (SRAM capture flops)
     - 512
     - 4.076
     - 4.342
     - 4.547
   * - vis
     - 66
     - 4.017
     - 4.024
     - 4.031
   * - channel_0 to channel_4
     - 598
     - 4.261
     - 4.324 to 4.487
     - 4.619
   * - west_upper, west_lower
     - 843
     - 4.365
     - 4.390 to 4.437
     - 4.493
   * - north
     - 409
     - 4.262
     - 4.399
     - 4.463
   * - east_upper, east_lower
     - 698
     - 4.269
     - 4.289 to 4.488
     - 4.547
   * - south
     - 1
     - 4.343
     - 4.343
     - 4.343

Timing reports
--------------

In ``reports_886318c/``, each generated by its make target on this build
(``make timing-reports REPORT_DIR=runs/reports_886318c``) and saying so in
its header; only the reports are committed, not the session logs and CSV
files beside them:

- ``signoff_timing_record.rst``: the ten worst setup and hold paths of each
  mode at ss and ff from the sign-off runs of both levels. The worst
  setup path at ss is ``vis_ready`` to ``vis_data[41]_reg`` (+0.917 ns).
- ``flat_timing_record.rst``: flat timing across both levels, each mode at ss
  and ff, with the stream paths by name.
- ``sram_read_paths.rst``: the SRAM read paths by station, estimates on the
  typical-only view. From ``dout1`` to its capture flop the worst is station
  6 at +4.696 ns at ss, +5.066 ns at tt and +5.160 ns at ff, with the capture
  flop clocked -0.112 to +0.088 ns from its macro at ss; hold holds by at
  least +5.697 ns. From ``dout0`` the worst is +5.086 ns at ss (station 3).
- ``port_budgets.rst``: the strips' port budgets against the top's use. Every
  hold budget holds (smallest margin +0.044 ns). The top uses more than the
  setup budget on 9 of the 11 groups, as at adb8017: ``down_out_`` and
  ``up_out_`` up to 6.239 ns against 1.5 ns, ``core_rst_n`` 6.240 against
  3.0, ``scan_in`` 3.776 against 1.0 in func, ``row_`` 3.741 against 1.0,
  ``dump_shift`` 3.444 against 2.0, ``dump_data`` 5.147 against 4.0, and the
  stream inputs 1.713 and 1.739 against 1.0. Row ``strip_port_budgets``.

Hold margins
------------

The ECO round repairs hold to 0.2 ns on its estimate; sign-off reads
+0.185 ns at ff, so the margin aimed at is not reached, and hold is met. The
strip reads +0.071 ns at ff: its 0.05 ns margin at global route is reached,
its 0.08 ns margin at the clock tree is not.

Not run
-------

- A build from a clean checkout of 886318c or of the release commit.
- The core's detailed route started with 4 overflowed gcells after the
  antenna rounds (row ``core_global_route_overflow``); they were not
  located.
