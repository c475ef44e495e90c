The strip's port budgets set from the top's use (branch ``budgets``)
====================================================================

The strip's first port budgets took each stream as flop to flop: 1.0 ns of
input delay on ``row_``, ``down_in_`` and ``up_in_``, and 1.5 ns of output delay
on ``down_out_`` and ``up_out_``. A strip in fact registers its stream outputs
and takes its stream inputs into the multiply logic before a register, so the
time between two strips' registers lies mostly after the pin. ``make
port-budgets`` on the builds of 886318c and 54527d1 found the top using more
than the setup budget on 9 of 11 groups (row ``strip_port_budgets``).

What was changed
----------------

5749707, on the branch ``budgets``, sets each setup budget from the top's use
at ss in the build of 886318c, with about 0.75 ns of margin; the hold budgets
held and stay. In ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Used at ss
     - Old budget
     - New budget
   * - ``row_`` (in)
     - 3.741
     - 1.0
     - 4.5
   * - ``down_in_``, ``up_in_`` (in)
     - 1.713, 1.739
     - 1.0
     - 2.5
   * - ``down_out_``, ``up_out_`` (out)
     - 6.094, 6.239
     - 1.5
     - 7.0
   * - ``dump_data`` (out)
     - 5.147
     - 4.0
     - 6.0
   * - ``dump_shift`` (in)
     - 3.444
     - 2.0
     - 4.0
   * - ``core_rst_n`` (in)
     - 6.240
     - 3.0
     - 7.0
   * - ``scan_in`` (in, func)
     - 3.776
     - 1.0
     - 4.5

Before any build, ``signoff run signoff/correlator_strip.toml --only timing``
on the strip as built at 886318c, with the new budgets, passed: the worst
slack became +0.563 ns at ss, recovery from ``core_rst_n``, and setup inside
the strip stayed +1.516 ns.

The build
---------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` from a clean clone of
5749707, started at 01:05:45 beside the build of 54527d1. It is not a build
of one commit, since it stopped twice and was taken on in the same checkout:

1. The strip went to GDS by 01:42. The new budgets changed its placement from
   global placement on, so its views differed from the committed ones, and
   its sign-off failed only its rebuilt check (setup +1.526 ns, hold
   +0.086 ns at ff). The views were committed at da4dba7, and the strip's
   sign-off run at da4dba7 gave SIGNOFF PASS, 29 checks.
2. The top's scan stage then stopped with FLW-0104: in the top's new
   placement a synchronizer's first stage fell just before a clock change,
   and the stitching's trade loop could not end there (review row C11).
   630e58b fixes the loop, and make went on from the top's scan stage; the
   top's synthesis, floorplan and placement had run at 5749707, whose inputs
   to them are the same.
3. The top routed by 03:23 and reached its final stage and GDS by 03:41. Its
   sign-off failed only its rebuilt check, since the core's views came from
   the new top. They were committed at 255c4ad, and the core's sign-off run
   at 255c4ad gave SIGNOFF PASS, 31 checks; then ``make project-checks``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This build
     - The build of 54527d1
   * - Strip setup at ss; hold at ff (ns)
     - +1.526; +0.086
     - +1.516; +0.071
   * - Strip clock skew; clock pin slew at tt
     - 0.266 ns; 88.6 ps
     - 0.352 ns; 93.1 ps
   * - Top setup at ss; hold at ff (ns)
     - +1.153; +0.182
     - +0.914; +0.186
   * - Top clock pin slew at tt (limit 150 ps)
     - 129.0 ps
     - 148.7 ps
   * - Top port registers from their mean at ss (limit 0.5 ns)
     - 0.452 ns
     - 0.369 ns
   * - Overflowed gcells after the antenna rounds
     - 0
     - 4
   * - Top power at tt
     - 210.9 mW
     - 211.1 mW
   * - Top placed cells; wire
     - 14,138; 1.39 m
     - 13,973; 1.41 m
``make project-checks`` on this build, all passing:

- Scan: 20 chains of 1,068 to 1,069 flops at the top, each flushed; the
  strip's 5 chains of 919.
- Clocks across both levels, derates off: skew 0.740 ns at ss (3.764 to
  4.504 ns) and 0.268 ns at ff, against 0.687 and 0.250 ns in the build of
  54527d1; the ``vis_*`` flops at 3.764 to 3.783 ns at ss; the strips' own
  registers span 0.266 ns at ss. The skew is within its 0.8 ns limit but
  further from the 0.6 ns aimed at in the closure work.
- Flat timing in every mode at ss and ff passes: setup +1.137 ns at ss
  (``vis_ready`` to ``vis_data[40]_reg``), hold +0.086 ns at ff inside
  ``u_strip2``.
- IR: 0.0573% on VPWR and 0.0624% on VGND across both levels, against 3%.

``make port-budgets`` on this build: the top keeps 10 of the 11 groups within
the new budgets, in every mode; ``dump_shift`` is over by 0.208 ns on one pin,
``u_strip3/dump_shift[1]`` (4.208 against 4.0 ns), since the top's new
placement made that net longer than at 886318c (3.444 ns). Every hold budget
holds, the smallest margin +0.024 ns on ``scan_out``. The stream paths use
1.727 ns (inputs) and 6.089 ns (outputs) against 2.5 and 7.0 ns.

``signoff run --release`` on both levels of this build (at 255c4ad): SIGNOFF
PASS, 30 checks on the strip and 32 on the core.

Why it is not in release 1.0
----------------------------

The new budgets change the strip, so every figure of the release would
change with them, and this build was taken on across four commits of the
branch. Its top also has less clock skew margin (0.740 against 0.687 ns at
ss) and its port registers lie further from their mean (0.452 against
0.369 ns). f773b2f on the branch raises the ``dump_shift`` budget to 5.0 ns,
from the 4.208 ns used here; it has not been built. The branch is to be
merged and built from a clean checkout of one commit, whose figures then
replace the release's.
