Second ECO round: a net over its limits and the clock skew
==========================================================

The build of 2a54de0 (``core_build.rst``) failed the top's sign-off on one
net, ``_1360_``, and its clock check read 0.799 ns of skew at ss against the
0.8 ns limit. This record covers the two changes to the second ECO round that
answer both, d3ac3e4 and 537e51a, and the runs that tried them.

Both runs took the checkout of the build of 2a54de0 (taken on to b6841ac, see
``core_build.rst``) with the new ``flow/correlator_core/eco.tcl`` copied in,
and ran from the first ECO round's database: ``make -o 5_2_eco.odb -o
5_2_eco_slow.spef -o 5_2_eco_fast.spef final clock-report core-route-image
BLOCK=correlator_core THREADS=6``, then ``make handoff-core``, ``signoff run
signoff/correlator_core.toml`` and, for the second run, ``make check-clocks
flat-timing BLOCK=correlator_core``. The first round and every stage before
it are that build's own. In that checkout the committed views are still
those of b6841ac and its strip sign-off run had failed ``rebuilt`` against
the 1.0 views, so ``rebuilt`` and ``levels`` fail in both runs for that
reason alone.

The net over its limits
-----------------------

``_1360_`` is driven by the or2_4 ``_4653_`` at (1110, 1412) um and loads two
gates beside it and nine gates at x 897 to 939 um in the SRAM block. Its route
carried 321.7 fF of wire, about 1.7 mm for a span of 215 um, round the
congested channel there: 348 fF at the or2_4, whose limit is 326.9 fF, and 12
pins at 1.962 ns of slew at ss against 1.5 ns. The repair buffers a routed net
on a Steiner estimate that does not see the detour, and a reroute gave the
same route, so neither earlier round changed it.

d3ac3e4: a net that the second round reads over a slew or capacitance limit
on the first round's extraction gets a ``buf_8`` (limit 5 pF at ss) beside its
driver, which then drives only that buffer (FLW 148). Clock nets are left to
the tree (FLW 153).

Run at d3ac3e4's ``eco.tcl`` (14:28 to 15:10): FLW 148 put
``eco_limit_buffer_0`` on ``_1360_``; the repair inserted 2 buffers in 17
nets and 91 hold buffers, and 185 nets were routed again with 0 violations.

- Sign-off: ``electrical`` passes, 28 of 28 items, every mode and corner.
  Setup +0.464 ns at ss, hold +0.200 ns at ff, clock pin slew 149.2 ps at tt,
  port registers 0.403 ns from their mean, 211.8 mW, 14,100 placed cells.
  30 checks passed; ``rebuilt`` and ``levels`` failed as said above.
- ``make check-clocks``: FAIL at ss, skew 0.805 ns against 0.8 ns, from
  ``vis_data[59]_reg`` at 3.832 ns to
  ``g_station[5].u_aligner.fill_remaining[7]_reg`` in the SRAM block's channel
  3 at 4.637 ns. The build of 2a54de0 had read 0.799 ns with its latest sink at
  4.631 ns, so the round's new routes moved that sink by 6 ps.

The clock skew
--------------

The first round balances the means of the top's branches, and the ``vis_*``
flops stand earliest on purpose, 0.25 ns ahead of the strips' registers and
under 4.1 ns. Channel 3's own spread (0.251 ns in the clock tree report) then
put its latest sink 0.8 ns after the ``vis_*`` flops, with nothing left.

537e51a: before its repairs the second round reads every top sink and the
strips (pin arrival plus the strip's mean insertion) at ss with derates off,
as ``scripts/check_clocks.py`` does. If the spread is over 0.75 ns, one
``clkbuf_1``, the smallest step of delay, goes in front of the root of the
earliest sink's branch, unless that branch's latest sink would pass 4.1 ns
(FLW 150 to 152). The 50 ps under the limit are for the move of the final
routes. The limit buffers follow, and the estimate is then made again, since
the estimator stops the repair (EST-0104) on nets edited after an estimate;
the first try of this run stopped there.

Run at 537e51a's ``eco.tcl`` (15:47 to 16:19): the round read a spread of
0.798 ns (``reports/5_3_eco_clock.rpt``), put one ``clkbuf_1`` at
``clock_vis_root`` and read 0.624 ns after it; FLW 148 put the buffer on
``_1360_``; the repair inserted 2 buffers in 17 nets and 88 hold buffers, and
183 nets were routed again with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of 2a54de0
     - d3ac3e4's round
     - 537e51a's round
   * - ``electrical``
     - FAIL, ``_1360_``
     - PASS
     - PASS
   * - Setup at ss; hold at ff (sign-off)
     - +0.458; +0.200 ns
     - +0.464; +0.200 ns
     - +0.458; +0.200 ns
   * - Port registers from their mean
     - 0.403 ns
     - 0.403 ns
     - 0.168 ns
   * - Clock check skew at ss; at ff
     - 0.799; 0.277 ns
     - 0.805 (FAIL); not read
     - 0.625; 0.269 ns
   * - ``vis_*`` flops at ss
     - 3.832 to 3.852 ns
     - from 3.832 ns
     - 4.071 to 4.092 ns (limit 4.2)
   * - ``_1360_`` at ss
     - 348 fF at the or2_4
     - driven by ``buf_8``
     - driven by ``buf_8``, 321.3 fF in all (final SPEF)
   * - Flat timing, setup at ss; hold at ff
     - +0.458; +0.080 ns
     - not run
     - +0.458; +0.080 ns
   * - Power; placed cells
     - 211.8 mW; 14,098
     - 211.8 mW; 14,100
     - 211.8 mW; 14,098

The second run's sign-off passed every check but ``rebuilt`` and ``levels``
(30 passed), and its core views were committed at 537e51a. The ``vis_*``
flops moved by 0.24 ns, which took the port registers' spread from 0.403 to
0.168 ns, and the worst setup path (an MBIST compare path in station 0's
aligner) did not move.

Two clean builds of 537e51a then ran ``make signoff THREADS=6
SIGNOFF_ARGS=--record`` side by side (``build_repeat.rst``).
