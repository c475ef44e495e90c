=======================================================
Release 1.2 builds (0a2f1fb, 4174361, 1e7440c, 8d84780)
=======================================================

The release 1.2 figures come from "the build of 1e7440c". A clean build of
4174361, the commit that held the views of the build of 0a2f1fb, found that
the ECO rounds did not repeat from one checkout to another, and 1e7440c is
the fix (below). Release 1.2 is 8d84780, which holds the views of the build
of 1e7440c, and a clean build of it passed at both levels (below).

The strip of every build here is the build of 537e51a's (release 1.1), whose
RTL, flow, views and layout this release keeps. The top ran from its
floorplan at ``THREADS=6`` to detailed routing with the code of e3392b8
(trial C of ``runs/core_outline.rst``): first in the build of d442f40, then
again in the clean build of 4174361, which gave the same figures up to the
ECO rounds (the same overflow counts, and the same branch and reset tables in
the first round).
Against e3392b8, the later commits change only the ECO rounds
(``flow/correlator_core/eco.tcl`` and the branch list in
``flow/correlator_core/clock_branches.tcl``):

- d442f40 places the second round's limit buffer at the driving pin.
- 0a2f1fb adds the strip reset floor to the first round.
- 1e7440c takes the clock branch roots in the order of their names.

The builds:

- The build of d442f40: its own routed database, both ECO rounds and sign-off
  (SIGNOFF PASS; setup +0.952 ns, hold +0.199 ns, 13,969 placed cells), with
  the ``core_rst_n`` hold budget missed as told below. Its reports stay in
  ``runs/reports_d442f40``.
- The build of 0a2f1fb: the same routed database, then both ECO rounds, the
  final stage, views, sign-off (``--record``), project checks and reports
  with the code of 0a2f1fb. SIGNOFF PASS with 30 checks; its views and
  figures were committed as 4174361.
- The clean build of 4174361 (below).
- The build of 1e7440c: the clean build's routed database, then both ECO
  rounds onward with the code of 1e7440c, twice, in two checkouts at
  different paths. Its views, figures and reports are the release's.

Clean build of 4174361
======================

A clean checkout of 4174361, with the lock beside it, ran ``make signoff
THREADS=6`` without ``--record``. The strip's ``signoff run --release``, a CI
trial and, at the end, the two builds of 1e7440c ran beside it, and it took
2 h 45 min to the top's sign-off.

- Strip: SIGNOFF PASS with 30 checks, ``lock``, ``rebuilt`` and ``record``
  included. ``signoff run signoff/correlator_strip.toml --release`` on that
  build: SIGNOFF PASS, 30 checks.
- Top: the stages to detailed routing and the first ECO round's reports gave
  the same figures as the build of 0a2f1fb (the reset floor's table below,
  the branch delays, 4 overflowed gcells at the start of detailed routing).
  But the round listed its clock branches in another order: it sorted the
  branch roots as object handles, which are memory addresses, and those
  differ between checkouts. So the delays were made, and the changed nets
  routed, in another order. The final netlist differed from the build of
  0a2f1fb's only in the order of two wire declarations, but the routes
  differed, and so did three timing views:

  .. code-block:: text

      FAIL  rebuilt      4 of 7 items passed
        fail views/correlator_core/correlator_core__ss_100C_1v60.lib: 7 entries differ
        from build/handoff/correlator_core/correlator_core__ss_100C_1v60.lib:
        correlator_core/bus/link_data[23]/timing/rise_constraint/values
        (2.81522 against 2.75789), ... correlator_core/bus/link_data[22]/capacitance
        (0.0199 against 0.0213) and 2 more
        (the same for tt, 7 entries, and ff, 8 entries)
      PASS  record       18 of 18 items passed
      SIGNOFF FAIL correlator_core (not signed off): 31 passed; failed: rebuilt;
        not applicable: frozen, faults

  ``make signoff`` stopped there, so its project checks did not run.

1e7440c sorts the roots by name, in the round and in the branch report. Its
build ran the ECO rounds, the final stage and the hand-off views from the
clean build's routed database in two checkouts whose paths differ in length
and depth: the final netlist, the DEF and
every core view came out the same byte for byte, and the SPEF files differ
only in their date line.

Clean build of 8d84780
======================

A clean checkout of 8d84780, with the lock beside it, ran ``make signoff
THREADS=6`` without ``--record``. Two trials of the overflow study
(``runs/core_outline.rst``, E3 and E4, four and six threads), their probes
and, at the end, both levels' ``--release`` runs ran beside it. The top's
sign-off ended 2 h 49 min after the start, and the project's checks 3 h
19 min after it.

- Strip: SIGNOFF PASS, 30 checks, ``lock``, ``rebuilt`` and ``record``
  included.
- Top: SIGNOFF PASS, 32 checks, ``lock``, ``rebuilt`` and ``record``
  included; not applicable: ``frozen``, ``faults``.
- Project checks: SCAN CHECK PASS, CLOCK CHECK PASS (ss, ff) and FLAT
  TIMING PASS at both levels, and IR SHARE CHECK PASS (``make check-ir``:
  VPWR 0.0642% and VGND 0.0628% across both levels). ``make signoff`` ended
  without an error.
- ``signoff run signoff/correlator_strip.toml --release`` and
  ``signoff run signoff/correlator_core.toml --release`` on that build, each
  with its own ``--out``: SIGNOFF PASS, 30 and 32 checks.

The top's stages repeated the build of 1e7440c: the same overflow counts (0
after the repair route, 8 after the antenna rounds, 4 at the start of
detailed routing), the same clock branch figures at global route, the first
ECO round's reset, branch and timing reports byte for byte, and the final
netlist and DEF byte for byte; the SPEF files differ only in their date line.

Trial of the fix for review row C21
===================================

After the clean build, its routed database (``5_route.odb`` and its
extraction) ran both ECO rounds, the final stage, the hand-off views, the
port budgets and the top's sign-off once more in another checkout, with a
``buf_2`` placed after each strip's reset delay cells to drive the pin
(``runs/eco_c21.patch``, ``git diff`` output against 31a1b36, which applies
there). It is a trial, not the release.

- The first round's reset table: after the delays and the ``buf_2``, the
  strips' resets came at 1.411, 1.388, 1.286 and 1.487 ns after their mean
  clocks at ff (1.382, 1.366, 1.263 and 1.465 ns in the release).
- ``make port-budgets``: every group within its budget; ``core_rst_n`` now
  driven by ``buf_2``, setup 6.705 ns used against 7.00 (+0.295 ns, at
  ``u_strip3``; +0.460 ns in the release) and hold +0.739 ns over the floor
  (at ``u_strip2``; +0.714 ns).
- Top sign-off: setup +0.958 ns at ss, hold +0.199 ns at ff. ``rebuilt``
  failed, since the trial's views differ from the committed ones (up to
  11 entries a corner, in ``vis_ready`` and ``link_data[23]`` among
  others), and ``record`` failed on ``power_mw``, which the first run did not
  measure: the trial's folder lacked the strip's sign-off report, so
  ``power``, ``ir``, ``drc``, ``lvs`` and ``levels`` stopped on it. With that
  report copied from the clean build, a second run of those checks alone
  gave: ``power`` (211.64 mW), ``ir``, ``lvs``, ``drc`` and ``levels`` PASS
  (SIGNOFF PARTIAL, as a run of some checks is). No full sign-off run of
  the trial passed.

The fix goes into the next build, with the reset estimate read after the
hold repair's delay on the synchronizer's net.

Strip reset floor
=================

In the build of d442f40, ``scripts/port_budgets.py`` found the strip's
``core_rst_n`` hold budget at ff exceeded at ``u_strip2``: the reset arrived
0.804 ns after the strip's mean clock, against the 0.85 ns that the strip's
own constraints assume (``set_input_delay -min``). The reset synchronizer
``u_core_reset`` stands at (1072, 777) um beside ``u_strip2``'s west pins,
since ``bands.tcl`` leaves cells that touch only clock and reset nets free;
release 1.1 had it in the north band at (1384, 1701) um. The top's sign-off
times that pin with the strip view's own hold arc, which is looser than the
budget, so the flow's repair never read the floor.

The first ECO round of 0a2f1fb reads each strip's reset at ff as its earliest
arrival at the pin less the pin's clock arrival and the strip's mean
insertion (0.92 ns), and puts ``dlygate4sd3_1`` cells in front of the pin of
each strip under the floor plus 0.15 ns (the floor is read from the strip's
constraints). Its report, ``5_2_eco_reset.rpt``:

.. code-block:: text

    core_rst_n at ff, floor 0.850 ns, goal 1.000 ns
    strip        before    after  delays
    u_strip0      0.968    1.382       1
    u_strip1      0.597    1.366       2
    u_strip2      0.497    1.263       2
    u_strip3      0.686    1.465       2

The round reads before its hold repair, and in both builds that repair put a
``dlygate4sd3_1`` (``hold5749``) on the synchronizer's output net, ahead of
its branches, for the hold of the scan flop whose ``SCD`` the net also feeds.
That cell adds about 0.37 ns at ff to every strip's reset, which the round's
estimate does not see, so every strip took delays where u_strip1 and
u_strip2 alone needed them. The final figures of ``make port-budgets`` are:

.. code-block:: text

    core_rst_n   setup at ss, budget 7.00   hold at ff, floor 0.85
    u_strip0     6.238 used, +0.762         1.680 used, +0.830
    u_strip1     6.334 used, +0.666         1.673 used, +0.823
    u_strip2     6.007 used, +0.993         1.564 used, +0.714
    u_strip3     6.540 used, +0.460         1.726 used, +0.876

The reset's window is now about centred, with +0.460 ns of setup and
+0.714 ns of hold margin at its worst strip, against +2.193 and -0.046 ns
before. The delay cells drive the strip pins, and ``dlygate4sd3_1`` is about
half as strong as the ``buf_2`` that the strip's constraints assume for that
pin (its output transition at ss is 0.118 ns into 4.4 fF, against 0.066 ns
for ``buf_2`` into 5.5 fF). The top's sign-off times the strip view's arcs at
the real slew, and flat timing passes, but the strip's assumption about its
driver no longer holds for ``core_rst_n`` (review row C21).

First run of the second round (build of d442f40)
================================================

The first final database, with e3392b8's second round, failed ``electrical``
at every mode and corner on one pin:

.. code-block:: text

    FAIL  electrical   19 of 28 items passed
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst
        g_station[4].u_aligner.u_ram.u_sram/dout0[5] 91.87 fF (at most 27.56)

The second round had found that net over its limit on the first round's
extraction and put a ``buf_8`` "beside its driver", at the driving instance's
location. For a standard cell that is beside the pin, but for the SRAM it is
the macro's origin, about 400 um from ``dout0[5]``, so the new net from the
pin to the buffer carried the wire. d442f40 places the buffer at the driving
pin, and the rerun of the second round passed ``electrical`` (28 of 28).

Sign-off
========

``signoff run signoff/correlator_core.toml --record`` (signoff 1.6d) on the
final database of the build of 1e7440c:

.. code-block:: text

    PASS  rebuilt      7 of 7 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        69 of 69 items passed
    PASS  clocks       24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    figures: die_area_um2=4.9282e+06 core_area_um2=4.8367e+06 cell_area_um2=1.9092e+05
      wire_length_um=1.3749e+06 power_mw=211.64 setup_slack_ns=0.95636 hold_slack_ns=0.19829
    SIGNOFF PASS correlator_core: 30 passed; not applicable: lock, frozen, faults, record

``lock`` had nothing to compare, since the build's checkout had no lock beside
it. The strip is the build of 537e51a's, which gave SIGNOFF PASS with 29
checks and the same figures as release 1.1 in the main checkout, and 30 with
``lock`` in the clean build of 4174361. The build of 0a2f1fb gave the same
checks with setup +0.956 ns and hold +0.199 ns.

``signoff run signoff/correlator_core.toml --release`` on the build of
1e7440c then gave SIGNOFF PASS with 31 checks (``record`` included, ``lock``
not applicable).

Reports
=======

``make port-budgets sram-read-paths flat-timing-record signoff-timing-record``
on the build (``runs/reports_1e7440c``). The flat timing record ended with
FLAT TIMING PASS (worst setup +0.825 ns at ss, ``vis_ready`` to the
collector; worst hold +0.080 ns at ff, inside a strip).

- Port budgets: every group of every mode is within its budget. The smallest
  margins are ``dump_data`` setup, 5.923 used against 6.3 ns (+0.377), and
  ``down_out_`` hold at ff, +0.142 ns; ``core_rst_n`` is given above.
- SRAM read paths: the worst ``dout1`` setup at ss is +2.680 ns at station 7
  (estimate), against +4.958 ns at station 6 in release 1.1. Station 7's
  ``dout1[17]`` runs through a chain of 9 buffers that the global route
  stage's repair put on its detoured global route in the read channel of rows
  2-3, 210 um east and back to a capture flop 20 um from the pin. 17 of the
  256 ``dout1`` nets carry such buffers after the global route stage (0 at the
  clock tree stage), against 5 in release 1.1. The other stations' worst
  ``dout1`` paths lie between +4.947 and +5.286 ns. The worst ``dout0`` path
  is +1.715 ns at station 4 (+5.083 ns at station 5 in release 1.1):
  ``dout0[19]`` runs through 3 ``clkdlybuf4s15_1`` and 8 wire buffers, 3.64 ns
  from the pin to its flop; station 5's is +4.380 ns and the rest lie between
  +5.114 and +5.225 ns. This was read after the release build.

Project checks
==============

``make project-checks`` on the same build passed: scan (20 chains of 1,068 to
1,069 flops, 0.09%, each flushed), clocks, flat timing and the IR split.

.. code-block:: text

    corner sinks                         count    mean     min     max    skew
    ss     domain                        21538   4.302   3.774   4.493   0.718
    ss     top correlator_core            3158   4.193   3.774   4.436   0.662
    ss     output                           66   3.844   3.774   3.854   0.080
    ff     domain                        21538   1.614   1.422   1.667   0.245
    CLOCK CHECK PASS (ss ff)

    flat timing of correlator_core, worst slack in ns
    func   ss     setup      0.825  vis_ready -> u_collector.read_baseline[3]_reg/DE
    func   ff     hold       0.080  u_strip3/...imag_accumulator[13]_reg/Q -> ...imag_shadow[12]_reg/SCD
    FLAT TIMING PASS

    rail       strip %     top %     sum %   limit %
    VGND        0.0078    0.0550    0.0628      3.00
    VPWR        0.0091    0.0552    0.0642      3.00
    IR SHARE CHECK PASS

The ``vis_*`` flops stand at 3.774 to 3.854 ns at ss, 0.35 ns under their
4.2 ns limit, since they now stand in the north band under their pins; in
release 1.1 they were at 4.071 to 4.092 ns. They are the earliest sinks, on
purpose, and set the skew of 0.718 ns (0.625 ns in release 1.1).

Clock tree and ECO rounds
=========================

The first round balanced every branch mean to its goal (4.285 ns, ``vis_*``
latest 4.035 ns, derates off) with 1 to 3 delays in front of eleven roots. The
second round read the spread as the clock check reads it before its trim:

.. code-block:: text

    before: earliest vis_data[58]_reg/CLK 3.775 ns, latest
    g_station[2].u_aligner.link_data_q[3]_reg/CLK 4.437 ns, spread 0.662 ns (goal 0.750 ns)

The spread was under the trim's 0.75 ns, so the trim did not act, and the tree
meets the skew limit as the first round leaves it (0.662 ns before the trim in
the build of d442f40 too, 0.661 ns in that of 0a2f1fb).

Routing
=======

Global route: 0 overflowed gcells after the repair route, 8 after the antenna
rounds and 4 after the three reroute passes, which detailed routing started
with (``core_global_route_overflow`` in ``signoff/pending``). Detailed routing
ended with 0 violations, and each ECO round's route with 0.

Figures against release 1.1
===========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (build of 537e51a)
     - Release 1.2 (build of 1e7440c)
   * - Die
     - 2,764.60 x 1,928.48 um, 5,331,476 um\ :sup:`2`
     - 2,645.00 x 1,863.20 um, 4,928,164 um\ :sup:`2`
   * - Setup at ss; hold at ff (top sign-off)
     - +0.458; +0.200 ns
     - +0.956; +0.198 ns
   * - Clock skew at ss across both levels; ``vis_*`` flops
     - 0.625 ns; 4.071 to 4.092 ns
     - 0.718 ns; 3.774 to 3.854 ns
   * - Power; placed cells; wire
     - 211.8 mW; 14,098; 1.408 m
     - 211.6 mW; 13,976; 1.375 m
