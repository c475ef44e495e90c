Runs
====

One row for each run that decided something. Timing is at ss_100C_1v60 for
setup and at the worst of the loaded corners for hold. Placement rows use
ideal clocks and wire estimates, and hold there is read before any hold
repair. Area is the cell area that the stage reports, macros included at the
top. A dash means the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Stage reached
     - Setup WNS, worst slack (ns)
     - TNS (ns)
     - Hold worst slack (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record, commit
   * - Strip, ACC_WIDTH 28
     - placement
     - 0.00, +2.20
     - 0.00
     - -0.07
     - -
     - -
     - 218,338
     - ``strip_place.rst``, 931de6c
   * - Top, strip view with clock tree arcs
     - global placement
     - -8.45
     - -1,619.74
     - -13.20
     - -
     - -
     - -
     - ``core_place.rst``, e6c2906
   * - Top, east band 120 um
     - global route
     - 0.00, +0.48
     - 0.00
     - +0.42
     - 56
     - -
     - -
     - ``core_congestion.rst``, e6c2906
   * - Top, east band 180 um
     - global route
     - 0.00, +0.98
     - 0.00
     - +0.43
     - 0
     - -
     - 3,434,731
     - ``core_place.rst``, e6c2906
   * - Strip, scan chains stitched
     - scan
     - 0.00, +2.16
     - 0.00
     - -0.07
     - -
     - -
     - 219,552
     - ``strip_route.rst``, ec8e6fe
   * - Strip, clock tree with hold repair at ss and ff
     - clock tree
     - 0.00, +2.00
     - 0.00
     - +0.08 (ff)
     - -
     - -
     - 234,629
     - ``strip_route.rst``, ec8e6fe
   * - Strip, global route with antenna repair
     - global route
     - 0.00, +0.68
     - 0.00
     - +0.08 (ff)
     - 0
     - -
     - 234,844
     - ``strip_route.rst``, ec8e6fe
   * - Strip, detailed route and fill, extracted
     - final
     - 0.00, +1.96
     - 0.00
     - +0.08 (ff)
     - 0
     - 0
     - 234,854
     - ``strip_route.rst``, ec8e6fe
   * - Strip, whole sign-off run
     - sign-off
     - +1.963
     - 0.00
     - +0.071 (ff)
     - -
     - 0
     - 227,815 (cells)
     - ``strip_route.rst``, ec8e6fe
   * - Top, routed strip views
     - placement
     - 0.00, +0.78
     - 0.00
     - +0.38
     - -
     - -
     - 3,434,619
     - ``core_route.rst``, 1249dcd
   * - Top, clock tree with repair
     - clock tree
     - -3.16 (lockup latch path), ``core_clk`` +0.12
     - -3.16
     - -0.25 (ff, lockup latch path)
     - -
     - -
     - 3,447,459
     - ``core_route.rst``, 1249dcd
   * - Top, global route after the tree
     - global route
     - -1.85 (clock skew)
     - -24.6
     - -1.00
     - 43
     - -
     - -
     - ``core_route.rst``, 1249dcd
   * - Top, detailed route trial with overflow allowed
     - detailed route, stopped
     - not timed
     - -
     - -
     - 43 at global route
     - 0 after the first pass, 13,647 in the pass after the diodes
     - -
     - ``core_route.rst``, 1249dcd
   * - Top, tree balanced on global routes, 400 um wire bound, routed trial
     - GDS (trial; stages at several commits)
     - +0.36 (flow, extracted)
     - 0.00
     - +0.05
     - 0 at global route
     - 0 after routing and antenna rounds
     - 3,482,982
     - ``core_trial.rst``, 4dab771 to 3dacf4a
   * - Top, rebuild with the scan pins at 1 ns in func
     - global route, stopped by ``GRT-0232`` in the last antenna round
     - -3.46 (global routes)
     - -28.53
     - +0.03
     - 37 after the antenna rounds (with congestion allowed, 4b0a5e4)
     - -
     - -
     - ``core_antenna.rst``, 225fab5
   * - Top, split strip run, ``ring_clk`` tree, default clusters
     - GDS, sign-off
     - +0.626 (sign-off, ss)
     - 0.00
     - +0.008 (sign-off, ff)
     - 11 after the antenna rounds
     - 0
     - 3,484,432
     - ``core_signoff.rst``, 6cb265c
   * - Top, ECO round on the 6cb265c route
     - ECO, stopped
     - +0.64 before the round (flow, extracted)
     - 0.00
     - +0.01 before the round
     - -
     - 0 before its antenna round, 4,459 when stopped
     - -
     - ``core_signoff.rst``, 6cb265c
   * - Top, clock ECO on the 6cb265c route
     - GDS, sign-off
     - +0.861 (sign-off, ss)
     - 0.00
     - +0.007 (sign-off, ff)
     - -
     - 0
     - -
     - ``core_signoff.rst``, adb8017 and 67f3ec7
   * - Strip, rebuilt from a clean checkout by ``make signoff``
     - GDS, sign-off (SIGNOFF PASS)
     - +1.516 (sign-off, ss)
     - 0.00
     - +0.071 (sign-off, ff)
     - -
     - 0
     - 227,733
     - ``runs/signoff.csv``, 8a241ac, again bit for bit at ed3dd77
   * - Top, trial v8: trees per channel, hand-built SRAM and gate branches, ECO on extracted wires
     - GDS, sign-off of timing, clocks, electrical, antenna and routing
     - +0.794 (sign-off, ss)
     - 0.00
     - -0.035 (sign-off, ff)
     - 0
     - 0
     - 185,788 (cells)
     - ``core_closure.rst``, ceb2d31 flow on the placement of adb8017
   * - Top, build of ed3dd77 from a clean checkout
     - global route, stopped after 45 minutes in the repair's incremental route
     - +0.14 (clock tree, ss)
     - 0.00
     - -
     - -
     - -
     - -
     - ``core_closure.rst``, ed3dd77
   * - Top, trial v8b: ECO of 4bf61f6 on the route of v8
     - GDS, sign-off of timing, clocks, electrical, antenna and routing
     - +0.712 (sign-off, ss)
     - 0.00
     - -0.007 (sign-off, ff)
     - 0
     - 0
     - 186,246 (cells)
     - ``core_closure.rst``, 4bf61f6 on the placement of adb8017
   * - Top, trial v9: flow of 4bf61f6 from the clock tree
     - detailed route; ECO round converging (17 violations after 30 passes) at the stop
     - -33.51 (global route, ss)
     - -116.99
     - +0.01 (global route)
     - 19 (the stage's own count read 0)
     - -
     - -
     - ``core_closure.rst``, 4bf61f6 on the placement of adb8017
   * - Top, trial v10: clock tree of 03ce702, global route of 03ce702
     - detailed route, stopped
     - -30.72 (global route, ss)
     - -60.63
     - +0.01 (global route)
     - 20 (the stage's own count read 0)
     - -
     - -
     - ``core_closure.rst``, 03ce702 from the scan database of v9
   * - Top, trial v10: global route of 34006d6
     - global route, stopped by the stage: a full route left 48 overflowed gcells
     - -
     - -
     - -
     - 48
     - -
     - -
     - ``core_closure.rst``, 34006d6
   * - Top, trial v10: global route of 91bf92a
     - global route, GRT-0232 in the incremental route after the detour repair
     - -
     - -
     - -
     - 20 before it
     - -
     - -
     - ``core_closure.rst``, 91bf92a
   * - Top, trial v10: ECO round of 03ce702
     - ECO round, segmentation fault in repair_antennas after 27 minutes
     - -24.87 (extracted route before the round)
     - -
     - -
     - -
     - -
     - -
     - ``core_closure.rst``, 03ce702
   * - Top, trial v11: band groups take the cells that stand in them
     - global route, stopped after 29 extra iterations in 25 minutes
     - -
     - -
     - -
     - not ended
     - -
     - -
     - ``core_closure.rst``, 02c098d with the change, from global placement
   * - Top, trial v10: ECO round with 7772b50's diode numbering, final stage
     - final, trial sign-off without drc and lvs
     - +0.534
     - 0.00
     - +0.082 (ff)
     - 20 before detailed routing
     - 0 routing violations, 7 antenna nets
     - 197,210 (standard cells)
     - ``core_closure.rst``, 7772b50's round on 03ce702's route
   * - Strip and top, ``make signoff`` from a clean checkout of 02c098d
     - strip SIGNOFF PASS; top stopped at global route
     - -
     - -
     - -
     - -
     - -
     - -
     - ``core_closure.rst``, 02c098d
   * - Strip and top, ``make signoff`` from a clean checkout of 7772b50
     - strip SIGNOFF PASS (and with ``--release``); top stopped after global route
     - -
     - -2.10 (first global route, before repair)
     - -
     - 10,203 after the repair route
     - -
     - -
     - ``core_closure.rst``, 7772b50
   * - Top, trial v13: regions removed after global placement
     - final, trial sign-off without drc and lvs
     - +0.969
     - 0.00
     - +0.192 (ff)
     - 0 after the repair route, 34 after the antenna rounds
     - 0 routing violations, 0 antenna nets
     - 193,260 (standard cells)
     - ``core_closure.rst``, 612b507 on the global placement of the build of 7772b50
   * - Strip and top, ``make signoff`` from a clean checkout of c3ca4c8 (``THREADS=8``)
     - strip SIGNOFF PASS; top final, SIGNOFF FAIL (committed core views older than the build), clocks and electrical open
     - +0.969
     - 0.00
     - +0.192 (ff)
     - 0 after the repair route, 34 after the antenna rounds
     - 0 routing violations, 0 antenna nets
     - 193,260 (standard cells)
     - ``core_closure.rst``, c3ca4c8
   * - Top, trial v14: far tree buffers and spread leaf buffers split
     - clock tree, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - ``core_closure.rst``, c3ca4c8 with a change to ``clock.tcl``
   * - Top, trial v15: far tree buffers split (``THREADS=6``)
     - final, trial sign-off without drc and lvs
     - +0.836
     - 0.00
     - +0.187 (ff)
     - 0 after the repair route, 4 after the antenna rounds
     - 0 routing violations, 0 antenna nets
     - 193,479 (standard cells)
     - ``core_closure.rst``, 1a28ebc's flow on the placement of c3ca4c8
   * - Strip and top, ``make signoff`` from a clean checkout of 1a28ebc (``THREADS=6``)
     - strip SIGNOFF PASS; top final without the ECO round (make bug), sign-off stopped
     - -
     - -
     - -
     - 0 after the repair route, 4 after the antenna rounds
     - 0 routing violations
     - -
     - ``core_closure.rst``, 1a28ebc
   * - Top, trial v16: ECO round reads the clock branches with derates off
     - final, trial sign-off without drc and lvs
     - +0.914
     - 0.00
     - +0.186 (ff)
     - 0 after the repair route, 4 after the antenna rounds
     - 0 routing violations, 0 antenna nets
     - -
     - ``core_closure.rst``, 886318c's ECO round on v15's routed database
   * - Strip and top, the build of 886318c (1a28ebc's checkout taken on from the ECO round, ``THREADS=6``)
     - both levels SIGNOFF PASS, also with ``--release``; project checks pass
     - +0.917
     - 0.00
     - +0.185 (ff)
     - 0 after the repair route, 4 after the antenna rounds
     - 0 routing violations, 0 antenna nets, drc and lvs clean
     - 193,795 (standard cells)
     - ``core_build_886318c.rst``, 886318c (views at 0b33f2d)
   * - Strip and top, the build of 54527d1 (a clean checkout, ``THREADS=6``)
     - both levels SIGNOFF PASS, also with ``--release``, once the core's views were committed; project checks pass
     - +0.914
     - 0.00
     - +0.186 (ff)
     - 0 after the repair route, 4 after the antenna rounds
     - 0 routing violations, 0 antenna nets, drc and lvs clean
     - 193,790 (standard cells)
     - ``core_build_54527d1.rst``, 54527d1 (views at 558dc08)
   * - Strip and top, the build of the strip's new port budgets (branch ``budgets``, 5749707 taken on to 255c4ad, ``THREADS=6``)
     - both levels SIGNOFF PASS, also with ``--release``, once each level's views were committed; project checks pass; ``dump_shift`` 0.208 ns over its new budget
     - +1.153
     - 0.00
     - +0.182 (ff)
     - 0 after the repair route, 0 after the antenna rounds
     - 0 routing violations, 0 antenna nets, drc and lvs clean
     - 193,753 (standard cells)
     - ``strip_budgets.rst``, branch ``budgets`` at 255c4ad
   * - Strip and top, the build of 2a54de0 (a clean checkout, ``THREADS=6``; ECO rounds again at b6841ac in the same checkout)
     - strip SIGNOFF PASS (inside ``make signoff`` of 6f0fece); top SIGNOFF FAIL on one net's slew and capacitance; project checks pass; every strip port group within its budget
     - +0.458
     - 0.00
     - +0.200 (ff)
     - 8 after the repair route, 3 after the antenna rounds, 1 after the reroute passes
     - 0 routing violations, drc and lvs clean
     - 193,596 (standard cells)
     - ``core_build.rst``, 2a54de0 (views at 506c887)
   * - Top, the second ECO round with a ``buf_8`` beside ``_1360_``'s driver (d3ac3e4's round on the build of 2a54de0)
     - top sign-off: ``electrical`` passes; clock check FAIL, 0.805 ns at ss
     - +0.464
     - 0.00
     - +0.200 (ff)
     - as the build of 2a54de0
     - 0 routing violations, drc and lvs clean
     - 193,621 (standard cells)
     - ``eco_round2.rst``, d3ac3e4
   * - Top, the second ECO round with the clock skew trim (537e51a's round on the build of 2a54de0)
     - top sign-off: every check passes but ``rebuilt`` and ``levels`` (that checkout's views); clock check 0.625 ns at ss; flat timing passes
     - +0.458
     - 0.00
     - +0.200 (ff)
     - as the build of 2a54de0
     - 0 routing violations, drc and lvs clean
     - 193,602 (standard cells)
     - ``eco_round2.rst``, 537e51a
   * - Strip and top, the build of 537e51a (two clean checkouts side by side, ``THREADS=6``): release 1.1
     - both levels SIGNOFF PASS inside ``make signoff`` in both builds, ``rebuilt`` included, and with ``--release``; project checks pass; the two builds equal
     - +0.458
     - 0.00
     - +0.200 (ff)
     - 8 after the repair route, 3 after the antenna rounds, 1 at the start of detailed routing
     - 0 routing violations, drc and lvs clean
     - 193,602 (standard cells)
     - ``release_build.rst``, 537e51a
   * - Top, release 1.2 outline trial A2 (edge channels 40 um, west 20, bands 150 and 130)
     - global route
     - +0.49
     - 0.00
     - 0.00
     - 0 after the repair route, 4 after the antenna rounds and at the start of detailed routing
     - -
     - -
     - ``core_outline.rst``, 6912f45 with the trial's changes
   * - Top, trial B (channels 35/50/50/50/35, gap 40, bands 140 and 125)
     - first global route: GRT-0116
     - -
     - -
     - -
     - 148 units, east band and write channel
     - -
     - -
     - ``core_outline.rst``, 6912f45 with the trial's changes
   * - Top, trials A3, A3b, A4c (collector kept 30 um from the strips' east faces)
     - global placement (GPL-0305) or first global route (30 units; stopped)
     - -
     - -
     - -
     - 30 units (A3b)
     - -
     - -
     - ``core_outline.rst``, 6912f45 with the trials' changes
   * - Top, trial D (release outline, connectivity bands)
     - global route; stopped in detailed routing
     - +0.47
     - 0.00
     - -0.02
     - 0 after the repair route, 14 after the antenna rounds, 12 at the start of detailed routing
     - -
     - -
     - ``core_outline.rst``, 6e261e2
   * - Top, trial C (D with the ``vis_*`` registers in the north band)
     - global route, taken on to sign-off
     - +0.74
     - 0.00
     - -0.26 (before the ECO rounds)
     - 0 after the repair route, 8 after the antenna rounds, 4 at the start of detailed routing
     - -
     - -
     - ``core_outline.rst``, e3392b8
   * - Top, trial E (C with a 140 um east band)
     - global route
     - +0.35
     - 0.00
     - +0.01
     - 0 after the repair route, 1 after the antenna rounds and at the start of detailed routing; ``vis_*`` clock 4.66 ns
     - -
     - -
     - ``core_outline.rst``, e3392b8 with east_band_width 140
   * - Top, the build of d442f40 (trial C to its first ECO round, then d442f40's second round): release 1.2
     - top sign-off SIGNOFF PASS (30 checks, ``rebuilt`` on the build's own views); project checks pass; the first final database failed ``electrical`` on an SRAM pin, fixed by d442f40
     - +0.952
     - 0.00
     - +0.199 (ff)
     - 0 after the repair route, 8 after the antenna rounds, 4 at the start of detailed routing
     - 0 routing violations, drc and lvs clean
     - 190,842 (standard cells)
     - ``release_build_12.rst``, d442f40
   * - Top, trial E2 (E again, with the code of 0a2f1fb), to find E's later clock
     - global route
     - +0.35
     - 0.00
     - +0.01
     - 0 after the repair route, 1 after the antenna rounds and at the start of detailed routing; strips 4.869 ns, ``vis_*`` 4.665 ns at ss; the clock trunk's run north globally routed on met2
     - -
     - 3,475,397
     - ``core_outline.rst``, 0a2f1fb with east_band_width 140
   * - Top, trial E3 (E2's clock tree database, with the clock nets that the first global route left off met3-met4 routed again)
     - global route
     - +0.11
     - 0.00
     - -0.05
     - 0 after the repair route, 5 after the antenna rounds, 4 at the start of detailed routing (one gcell among the ``vis_*`` registers); strips 4.574 ns, ``vis_*`` 4.318 ns at ss; no clock net off met3-met4
     - -
     - 3,474,384
     - ``core_outline.rst``, 8d84780 with ``runs/core_outline_e3.patch``
   * - Top, trial E4 (E3 with the ``vis_*`` pins three tracks apart, from the floorplan)
     - global route
     - +0.30
     - 0.00
     - -0.91
     - 47 after the repair route, 28 at the start of detailed routing, in the SRAM write channel of rows 1-2; one clock sink at 6.273 ns at ss
     - -
     - 3,475,551
     - ``core_outline.rst``, 8d84780 with ``runs/core_outline_e4.patch``
   * - Top, the build of 0a2f1fb (the routed database of d442f40's build, then both ECO rounds with the strip reset floor): release 1.2
     - top sign-off SIGNOFF PASS (30 checks, ``rebuilt`` on the build's own views); project checks pass; every strip port budget met
     - +0.956
     - 0.00
     - +0.199 (ff)
     - 0 after the repair route, 8 after the antenna rounds, 4 at the start of detailed routing
     - 0 routing violations, drc and lvs clean
     - 190,909 (standard cells)
     - ``release_build_12.rst``, 0a2f1fb
   * - Top and strip, clean ``make signoff THREADS=6`` of 4174361 with the lock
     - strip SIGNOFF PASS (30 checks, ``lock``, ``rebuilt`` and ``record`` included; ``--release`` 30); top SIGNOFF FAIL on ``rebuilt`` alone (three timing views, up to 57 ps at ``link_data[23]``), ``record`` passing, since the ECO rounds listed the clock branches by memory address
     - +0.956
     - 0.00
     - +0.199 (ff)
     - 0 after the repair route, 8 after the antenna rounds, 4 at the start of detailed routing
     - 0 routing violations, drc and lvs clean
     - 190,909 (standard cells)
     - ``release_build_12.rst``, 4174361
   * - Top, the build of 1e7440c (the clean build's routed database, then both ECO rounds with the branch roots by name, twice in two checkouts): release 1.2
     - top sign-off SIGNOFF PASS (30 checks, ``rebuilt`` on the build's own views); the two runs' netlist, DEF and views equal byte for byte; project checks pass; every strip port budget met
     - +0.956
     - 0.00
     - +0.198 (ff)
     - 0 after the repair route, 8 after the antenna rounds, 4 at the start of detailed routing
     - 0 routing violations, drc and lvs clean
     - 190,919 (standard cells)
     - ``release_build_12.rst``, 1e7440c
   * - Top and strip, clean ``make signoff THREADS=6`` of 8d84780 with the lock: release 1.2
     - strip SIGNOFF PASS (30 checks, ``lock``, ``rebuilt`` and ``record`` included; ``--release`` 30); top SIGNOFF PASS (32 checks, ``lock``, ``rebuilt`` and ``record`` included; ``--release`` 32); project checks pass; final netlist and DEF equal the build of 1e7440c's
     - +0.956
     - 0.00
     - +0.198 (ff)
     - 0 after the repair route, 8 after the antenna rounds, 4 at the start of detailed routing
     - 0 routing violations, drc and lvs clean
     - 190,919 (standard cells)
     - ``release_build_12.rst``, 8d84780
   * - Top, trial of review row C21's fix (the clean build of 8d84780's routed database, then both ECO rounds with a ``buf_2`` after each strip's reset delays)
     - top sign-off in two runs: every check but ``rebuilt`` and ``record`` passes (the trial's views differ from the committed ones, and the first run measured no power); every strip port budget met, ``core_rst_n`` driven by ``buf_2``, setup +0.295 ns, hold +0.739 ns
     - +0.958
     - 0.00
     - +0.199 (ff)
     - as the release build
     - 0 routing violations, drc and lvs clean
     - about 190,930 (standard cells)
     - ``release_build_12.rst``, 31a1b36 with ``runs/eco_c21.patch``
   * - Strip with 24 spare groups of 14 cells (release 1.3)
     - strip sign-off SIGNOFF PASS (29 checks, ``--record``)
     - +1.347
     - 0.00
     - +0.077 (ff)
     - 0 at every step
     - 0 routing violations, drc and lvs clean
     - 231,638 (standard cells)
     - ``release_build_13.rst``, bf7b3db
   * - Top, trial T2 (spare cells, 140 um east band, clock nets off met3-met4 routed again after the first route and after the overflow passes)
     - global route
     - +0.08
     - 0.00
     - -
     - 0 after the overflow passes, 18 after the second clock route; strips 4.571 ns, ``vis_*`` 4.342 ns at ss
     - -
     - -
     - ``release_build_13.rst``, e2080ae
   * - Top, trial T2b (the second clock route ahead of the overflow passes, which leave clock nets alone)
     - global route
     - -
     - -
     - -
     - 16 at the start of detailed routing
     - -
     - -
     - ``release_build_13.rst``, 71ec4eb
   * - Top, the build of c8717b6 (as T2b, the passes free to route clock nets)
     - global route, stopped
     - -
     - -
     - -
     - 7 after the antenna rounds, 35 after the second clock route, 30 after three passes
     - -
     - -
     - ``release_build_13.rst``, c8717b6
   * - Top, trial T3 (the build's clock tree database, the west hub alone routed again ahead of the passes)
     - global route
     - -
     - -
     - -
     - 19 after the second clock route, 14 after three passes; 4 clock nets still off met3-met4
     - -
     - -
     - ``release_build_13.rst``, 7ba659b
   * - Top, the build of 7ba659b (clock nets routed again after the first route only): release 1.3 base
     - base: top sign-off SIGNOFF FAIL on ``clocks`` alone (five clock pins of one leaf, 218 ps at tt)
     - +0.864
     - 0.00
     - +0.181 (ff)
     - 0 after the repair route, 7 after the antenna rounds, 2 at the start of detailed routing
     - 0 routing violations
     - 195,750 (standard cells)
     - ``release_build_13.rst``, 7ba659b
   * - Top, metal-only ECO on that base with the change list of 57c56a0 (C21 and C24): release 1.3 candidate
     - top sign-off SIGNOFF PASS (32 checks, ``frozen`` and ``--record``); base-layer check and DEF comparison pass; project checks pass
     - +0.864
     - 0.00
     - +0.181 (ff)
     - 7 nets routed, 0 violations
     - 0 routing violations, drc and lvs clean
     - 195,750 (standard cells)
     - ``release_build_13.rst``, 57c56a0
   * - Both levels, clean build of b55faec (``make signoff THREADS=6``, lock beside it, no ``--record``): release 1.3
     - SIGNOFF PASS, strip 30 checks and top 33 (``lock``, ``rebuilt``, ``record``, ``frozen`` included); project checks pass; 3 h 33 min
     - +0.864
     - 0.00
     - +0.181 (ff)
     - 2 at the start of detailed routing
     - 0 routing violations, drc and lvs clean
     - 195,750 (standard cells)
     - ``release_build_13.rst``, b55faec
   * - Top, 8 threads from the clock tree stage with the leaf split (trial, stopped in the first ECO round)
     - first ECO round
     - -
     - -
     - -
     - 2 at the start of detailed routing
     - -
     - -
     - ``release_build_13.rst``, 1e3e762's code
   * - Top, from the clock tree stage with the leaf split (C24), base and metal-only ECO with C21 alone: release 1.3.1 candidate
     - base: every design check passes, ``clocks`` included; ECO design SIGNOFF PASS (31 checks, ``frozen`` with the clock tree, ``--record``)
     - +0.950
     - 0.00
     - +0.200 (ff)
     - 0, 2, 2 (repair route, antenna rounds, start of detailed routing)
     - 0 routing violations, drc and lvs clean
     - 196,184 (standard cells)
     - ``release_build_13.rst``, 1e3e762
   * - Both levels, clean build of f41ea21 (``make signoff THREADS=6``, lock beside it, no ``--record``): release 1.3.1
     - SIGNOFF PASS, strip 30 checks and top 33 (``lock``, ``rebuilt``, ``record``, ``frozen`` included); project checks pass; ``--release`` passes at both levels
     - +0.950
     - 0.00
     - +0.200 (ff)
     - 0, 2, 2 (repair route, antenna rounds, start of detailed routing)
     - 0 routing violations, drc and lvs clean
     - 196,184 (standard cells)
     - ``release_build_14.rst``, f41ea21
   * - Both levels from synthesis with the strip's stream budgets of 5.3 and 9.8 ns and the SRAM output hold arc; change list of 3fd908b (a ``buf_2`` after every strip's last reset delay)
     - strip SIGNOFF PASS (29 checks, ``--record``); top SIGNOFF PASS (32 checks, ``--record``); ``make port-budgets``: ``core_rst_n`` setup 0.465 ns over at ``u_strip1``
     - +0.755
     - 0.00
     - +0.200 (ff)
     - 0, 1, 1
     - 0 routing violations, drc and lvs clean
     - 197,393 (standard cells)
     - ``release_build_14.rst``, bafacd5 and 3fd908b
   * - Top, metal-only ECO with ``u_strip1``'s last reset delay left out (trial)
     - stopped in the ECO stage: the second delay's net broke the antenna rule (FLW-0323)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_build_14.rst``
   * - Top, metal-only ECO with one reset delay left out of ``u_strip1``'s and ``u_strip2``'s paths: release 1.4
     - SIGNOFF PASS, top 32 checks (``--record``); project checks, port budgets (0 groups over) and SRAM read-path report pass
     - +0.756
     - 0.00
     - +0.200 (ff), +0.455 (ss)
     - 0, 1, 1
     - 0 routing violations, drc and lvs clean
     - 197,393 (standard cells)
     - ``release_build_14.rst``, bafacd5 and fa8ae1b
   * - Both levels, clean build of e9e6008 (``make signoff THREADS=6``, lock beside it, no ``--record``): release 1.4
     - SIGNOFF PASS, strip 30 checks and top 33 (``lock``, ``rebuilt``, ``record``, ``frozen`` included); project checks pass; ``--release`` passes at both levels
     - +0.756
     - 0.00
     - +0.200 (ff), +0.455 (ss)
     - 0, 1, 1
     - 0 routing violations, drc and lvs clean
     - 197,393 (standard cells)
     - ``release_build_14.rst``, e9e6008
   * - Both levels, clean build of 99f9836 (release 1.4's flow), ``make signoff THREADS=6``
     - SIGNOFF PASS, strip 30 checks and top 33; the flat antenna check (run afterwards, 5% margin) fails on 6 nets across strip pins, up to 458.4 on met2
     - +0.756
     - 0.00
     - +0.200 (ff), +0.455 (ss)
     - 0, 1, 1
     - 0 routing violations, drc and lvs clean
     - 197,393 (standard cells)
     - ``antenna_flat.rst``, 99f9836
   * - Top on the strip abstract with the new antenna values, to global route (c83606e)
     - stopped in the global route stage's overflow pass with ODB-0372 on the spare tie net ``spare_g002_lo``
     - -
     - -
     - -
     - 0, 8, -
     - -
     - -
     - ``release_build_15.rst``, c83606e
   * - Top, metal-only ECO of release 1.4's list on the new base (7f4d352, 95c2c01, 5e04e96)
     - stopped in the ECO stage: 2 met1 spacing violations beside spares (FLW-0322); releasing the held nets stopped with DRT-0053; 92 neighbour nets left 1 new violation
     - -
     - -
     - -
     - 0, 8, 6
     - -
     - -
     - ``release_build_15.rst``
   * - Top, development build of 43e462e (``route net2839``, ``route net6160``): release 1.5
     - SIGNOFF PASS, strip 29 and top 32 checks (``--record``); project checks, flat antenna check (0 nets), port budgets and SRAM read-path report pass
     - +0.793
     - 0.00
     - +0.200 (ff), +0.358 (ss)
     - 0, 8, 6
     - 0 routing violations, drc and lvs clean
     - 198,625 (standard cells)
     - ``release_build_15.rst``, 43e462e
