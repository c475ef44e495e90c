=================================
Release 1.2 build (d442f40)
=================================

The release 1.2 figures come from one build of the top on the new outline,
"the build of d442f40", with the strip of the build of 537e51a (release 1.1),
whose RTL, flow, views and layout this release keeps. The top ran from its
floorplan at ``THREADS=6``: to the end of its first ECO round with the code of
e3392b8 (trial C of ``runs/core_outline.rst``), then its second ECO round,
final stage, hand-off views, sign-off run (``--record``) and the project's
checks with the code of d442f40, which changes only the second round. Round
1's inputs are the same in both commits, so its stages were not run again.

No clean ``make signoff`` of the release commit has run yet, so ``rebuilt``
and ``record`` have not been judged against the committed views and
``runs/signoff.csv`` by a build of their own. In this build ``rebuilt``
compared the views that the build itself had written, and ``record`` was not
applicable (``--record``).

First run of the second round
=============================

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
final database:

.. code-block:: text

    PASS  rebuilt      7 of 7 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        69 of 69 items passed
    PASS  clocks       24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        4 of 4 items passed
    figures: die_area_um2=4.9282e+06 core_area_um2=4.8367e+06 cell_area_um2=1.9084e+05
      wire_length_um=1.3749e+06 power_mw=211.65 setup_slack_ns=0.95249 hold_slack_ns=0.19854
    SIGNOFF PASS correlator_core: 30 passed; not applicable: lock, frozen, faults, record

``lock`` had nothing to compare, since the build's checkout had no lock beside
it. The strip's run in the main checkout (the build of 537e51a's strip, with
``--record``) gave SIGNOFF PASS with 29 checks and the same figures as release
1.1.

``signoff run --release`` then passed on both levels: the core on this
build (SIGNOFF PASS, 31 checks, ``record`` included, ``lock`` not applicable)
and the strip in the main checkout (SIGNOFF PASS, 30 checks).

Reports
=======

``make port-budgets sram-read-paths flat-timing-record signoff-timing-record``
on the build (``runs/reports_d442f40``). The flat timing record ended with
FLAT TIMING PASS (worst setup +0.822 ns at ss, ``vis_ready`` to the
collector; worst hold +0.080 ns at ff, inside a strip).

- Port budgets: 1 of 33 group and mode rows over. The strip's ``core_rst_n``
  hold budget at ff (0.85 ns) is exceeded at ``u_strip2`` by 0.046 ns in
  ``func`` and ``mbist``. The reset synchronizer ``u_core_reset`` stands at
  (1072, 777) um beside ``u_strip2``'s west pins, since ``bands.tcl`` leaves
  cells that touch only clock and reset nets free; release 1.1 had it in the
  north band at (1384, 1701) um. The smallest setup margin is ``dump_data``,
  5.926 against 6.3 ns.
- SRAM read paths: the worst ``dout1`` setup at ss is +2.680 ns at station 7
  (estimate), against +4.958 ns at station 6 in release 1.1. Station 7's
  ``dout1[17]`` runs through a chain of 9 buffers that the global route
  stage's repair put on its detoured global route in the read channel of rows
  2-3, 210 um east and back to a capture flop 20 um from the pin. 17 of the
  256 ``dout1`` nets carry such buffers after the global route stage (0 at the
  clock tree stage), against 5 in release 1.1. The other stations' worst
  ``dout1`` paths lie between +4.947 and +5.286 ns.

Project checks
==============

``make project-checks`` on the same build passed: scan (20 chains of 1,068 to
1,069 flops, 0.09%, each flushed), clocks, flat timing and the IR split.

.. code-block:: text

    corner sinks                         count    mean     min     max    skew
    ss     domain                        21538   4.301   3.774   4.492   0.718
    ss     top correlator_core            3158   4.192   3.774   4.437   0.663
    ss     output                           66   3.843   3.774   3.854   0.080
    ff     domain                        21538   1.614   1.421   1.667   0.245
    CLOCK CHECK PASS (ss ff)

    flat timing of correlator_core, worst slack in ns
    func   ss     setup      0.822  vis_ready -> u_collector.read_baseline[3]_reg/DE
    func   ff     hold       0.080  u_strip2/...imag_accumulator[13]_reg/Q -> ...imag_shadow[12]_reg/SCD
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

    before: earliest vis_data[58]_reg/CLK 3.774 ns, latest
    g_station[2].u_aligner.link_data_q[3]_reg/CLK 4.437 ns, spread 0.662 ns (goal 0.750 ns)

The spread was under the trim's 0.75 ns, so the trim did not act, and the tree
meets the skew limit as the first round leaves it.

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
     - Release 1.2 (build of d442f40)
   * - Die
     - 2,764.60 x 1,928.48 um, 5,331,476 um\ :sup:`2`
     - 2,645.00 x 1,863.20 um, 4,928,164 um\ :sup:`2`
   * - Setup at ss; hold at ff (top sign-off)
     - +0.458; +0.200 ns
     - +0.952; +0.199 ns
   * - Clock skew at ss across both levels; ``vis_*`` flops
     - 0.625 ns; 4.071 to 4.092 ns
     - 0.718 ns; 3.774 to 3.854 ns
   * - Power; placed cells; wire
     - 211.8 mW; 14,098; 1.408 m
     - 211.6 mW; 13,969; 1.375 m
