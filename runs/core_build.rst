The build of 2a54de0: the candidate for release 1.1
====================================================

The build that this round's figures and the committed views come from. It
carries the strip's new port budgets, the split ECO route, the fixed session
environment, the port reference by name and the overflow passes. Its top's
sign-off fails on one net over its slew and capacitance limits, so release 1.1
was not made from it.

How it was built
----------------

The make target's steps ran from a clean clone of 2a54de0 started at 09:13
with THREADS=6 and an empty HOME, one step after another as ``make signoff``
runs them but going on past a sign-off run that fails, since the committed
views were still those of 1.0 and both levels' rebuilt checks had to fail:

- The strip went from synthesis to GDS, views and sign-off by 10:06: SIGNOFF
  FAIL on ``rebuilt`` alone (28 checks passed), its new views against 1.0's.
  Its views were committed at 6f0fece.
- The top was routed by 11:00. Its ECO round stopped on the placement check
  after legalization (DPL-0033: padding of the tie cell
  ``g_station[1].u_aligner.u_ram.u_sram_12``). fa2c9cd makes that check read
  tie cells without their padding, and the same checkout, brought to fa2c9cd,
  ran the round again from the routed database; no stage before it depends on
  the changed file.
- The top's sign-off then failed on ``electrical`` (and ``rebuilt``): one net,
  ``_1360_``, at 348.6 fF and 12 pins at 1.964 ns of slew at ss. 7728ea2 adds a
  second ECO round on the first round's routes, and b6841ac makes that round
  route again any net still over a limit. Each ran in the same checkout from
  the first round's database (``make ... -o 5_2_eco.odb``), since the first
  round's code path is the same in fa2c9cd and b6841ac. The net stayed at
  348.0 fF.
- The core's views from the second round were committed at 506c887, and its
  sign-off run and the project's checks ran on that checkout at b6841ac.

So every stage through the first ECO round is the clean checkout's own, run
once, and the ECO rounds and what follows them ran in the checkout taken on to
b6841ac.

A clean clone of 6f0fece (2a54de0 with fa2c9cd and the strip's views) ran
``make signoff THREADS=6`` beside it from 11:17 (``build_repeat.rst``).

Global route
------------

The repair route ended with 8 overflowed gcells and the antenna rounds with 3
(met3 and met4, in the SRAM block). The new overflow passes routed the 21 nets
that the router's report named three times; the first took the router's
count to 1 and the other two left it there, so detailed routing began with
overflow at (842, 1421) and (1076, 1456). Detailed routing and both ECO
routes ended with 0 violations.

Port budgets
------------

``make port-budgets`` on this build (``reports_2a54de0/port_budgets.rst``):
every group within its budget, setup at ss and hold at ff, in ``func``,
``shift`` and ``mbist``. The smallest setup margins are ``dump_shift`` (4.294
against 5.0 ns; 3.374 ns on the build of 54527d1, so the top's placement moved
it by 0.92 ns) and ``up_in_`` (1.785 against 2.5 ns); the smallest hold margin is
the stream outputs' (+0.442 against +0.30 ns). Loads beyond the pins: 117.5 fF
on ``dump_data`` (125 fF set), 84.2 fF on ``scan_out`` (100 fF) and 21.9 fF on
the streams (30 fF).

Sign-off and checks
-------------------

On the checkout at b6841ac with the core views of 506c887:

- ``signoff run signoff/correlator_core.toml --record``: SIGNOFF FAIL, 29
  checks passed. ``electrical`` fails on ``_1360_`` (348 fF at the or2_4
  ``_4653_`` against 326.9 fF, 12 pins at 1.962 ns of slew at ss, in every mode).
  ``levels`` fails only because this checkout's strip run had failed
  ``rebuilt`` against the 1.0 views; the strip's run in the clean build of
  6f0fece gives SIGNOFF PASS. ``rebuilt`` passes with the views of 506c887.
- Setup +0.458 ns at ss (an MBIST compare path in station 0's aligner), hold
  +0.200 ns at ff, clock pin slew 149.2 ps at tt, port registers 0.403 ns from
  their mean, 211.8 mW, 14,098 placed cells, 193,596 um2, 1.408 m of wire, 0
  router violations.
- Strip (the same checkout, before its views were committed): setup +1.374 ns,
  hold +0.080 ns, clock skew 0.285 ns, clock pin slew 91.8 ps, 23.1 mW, 20,635
  placed cells.
- ``make project-checks``: all pass. Scan: 20 chains of 1,068 to 1,069 flops,
  each flushed. Clock insertion at most 4.631 ns at ss, skew 0.799 ns at ss and
  0.277 ns at ff, ``vis_*`` flops 3.832 to 3.852 ns. Flat timing with the joined
  SPEF in every mode: setup +0.458 ns at ss, hold +0.080 ns at ff. IR 0.057%
  (VPWR) and 0.061% (VGND) of 3%.

The SRAM read paths (``reports_2a54de0/sram_read_paths.rst``, estimates):
``dout1`` setup +4.958 ns at ss at station 6 (+4.693 ns in 1.0), hold +5.780
ns. The routed picture is ``correlator_core_route_2a54de0.png``.

Not run on this build: ``signoff run --release`` (the top fails), the scan
table and the flat timing record.
