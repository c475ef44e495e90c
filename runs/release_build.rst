The build of 537e51a: release 1.1
=================================

Release 1.1's figures come from this build. 537e51a carries the second ECO
round's buffer beside a driver over its limits and its clock skew trim
(``eco_round2.rst``), with the core views that the same ECO code wrote on the
build of 2a54de0.

How it was built
----------------

Two clean clones of 537e51a ran ``make signoff THREADS=6
SIGNOFF_ARGS=--record`` side by side from 16:02 with an empty HOME; this
record reads the first and ``build_repeat.rst`` compares the two. Beside
them ran a CI run of 537e51a (passed in 30 min 15 s) and, from 17:10, a
global route study at THREADS=3 on a copy of the build of 2a54de0. The
release runs, ``signoff run --release`` on both levels, ran in the first
checkout with their own output folders, the strip's from 17:08 and the
core's beside the make target's own core run.

.. list-table::
   :header-rows: 1

   * - Step
     - First build
     - Second build
   * - Strip to GDS and views
     - 16:02 to 16:40
     - 16:02 to 16:40
   * - Strip sign-off, inside make
     - SIGNOFF PASS, 29 checks, 16:40 to 17:00
     - SIGNOFF PASS, 29 checks, 16:40 to 17:01
   * - Top to GDS, with both ECO rounds
     - to 18:48
     - to 18:48
   * - Top sign-off, inside make
     - SIGNOFF PASS, 31 checks, 18:54 to 19:25
     - SIGNOFF PASS, 31 checks, 18:54 to 19:25
   * - Project checks, inside make
     - pass (scan, clocks, flat timing, IR)
     - pass
   * - ``make signoff`` in all
     - 3 h 45 min, exit 0
     - 3 h 46 min, exit 0
   * - ``signoff run --release``
     - SIGNOFF PASS at both levels: strip 30 checks (17:08 to 17:21), core 32 (18:54 to 19:26)
     - not run

Global route
------------

The same as the build of 2a54de0 (the guides are equal byte for byte): the
repair route ended with 8 overflowed gcells and the antenna rounds with 3,
the overflow passes took the router's table to 1, and detailed routing began
with it::

   [INFO FLW-0078] repair route: 8 overflowed gcells
   [INFO FLW-0078] antenna route: 3 overflowed gcells
   [INFO FLW-0078] overflow pass 3: 1 overflowed gcells
   [WARNING FLW-0079] detailed routing starts with 1 overflowed gcells

Detailed routing and both ECO routes ended with 0 violations.

ECO rounds
----------

The first round balanced the clock branches to 4.312 ns at ss (the ``vis_*``
branch to 4.062 ns) with 23 delay buffers, repaired 75 slew violations with
36 buffers in 52 nets and hold with 167 buffers, and routed 1,901 nets
again. Channel 3 stood at 4.520 ns before the round, later than the goal,
which delays cannot mend.

The second round read a spread of 0.798 ns at ss from ``vis_data[59]_reg``
at 3.833 ns to ``g_station[5].u_aligner.fill_remaining[7]_reg`` at 4.630 ns,
and put one ``clkbuf_1`` in front of ``clock_vis_root`` (0.624 ns estimated
after it). It put ``eco_limit_buffer_0`` (``buf_8``) beside ``_4653_``, the
driver of ``_1360_``, repaired 17 slew violations with 2 buffers and hold
with 88 buffers, and routed 183 nets again::

   [INFO FLW-0152] clock trim: one delay at clock_vis_root, spread at ss now 0.624 ns as estimated
   [INFO FLW-0148] net _1360_ over a limit: _4653_ now drives eco_limit_buffer_0 (sky130_fd_sc_hd__buf_8)
   [INFO FLW-0145] 0 nets over their slew or capacitance limits are routed again

The first round's database equals, as DEF, the one that the build of
2a54de0 wrote, and the second round's log equals that of the run of the same
code on that build (``eco_round2.rst``) in these lines.

Sign-off and checks
-------------------

Both builds gave the same figures, and both wrote the same
``runs/signoff.csv``. From the first:

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip
     - Top
   * - Sign-off inside make
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks, ``rebuilt`` and ``levels`` included
   * - With ``--release``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks
   * - Setup at ss; hold at ff
     - +1.374; +0.080 ns
     - +0.458; +0.200 ns
   * - Clock pin slew at tt; port registers from their mean
     - 91.8 ps; 0.150 ns
     - 149.2 ps; 0.168 ns
   * - Power at tt; placed cells; cell area
     - 23.1 mW; 20,635; 227,641 um2
     - 211.8 mW; 14,098; 193,602 um2
   * - Mutants, all and control; line and branch coverage
     - 30 of 30, 20 of 20; 100%, 100%
     - 29 of 30, 20 of 20; 98.6%, 97.9%

The top's worst setup path is an MBIST compare path in station 0's aligner
(``g_station[0].u_aligner.mbist_expected_reg`` to ``mbist_mismatch_reg``).

``make project-checks`` inside make:

- Scan: 20 chains of 1,068 to 1,069 flops (spread 0.09%), each flushed with
  128 bits on the final netlists; the strip's 5 chains of 919.
- Clocks across both levels, derates off: insertion 4.006 to 4.631 ns at ss
  (skew 0.625 ns) and 1.453 to 1.722 ns at ff (0.269 ns); the ``vis_*`` flops
  at 4.071 to 4.092 ns at ss.
- Flat timing on the joined SPEF, every mode: setup +0.458 ns at ss, hold
  +0.080 ns at ff (inside a strip).
- IR: 0.057% (VPWR) and 0.061% (VGND) of 3% across both levels, each level
  with ideal supplies at its pins.

Reports
-------

``make timing-reports REPORT_DIR=build/reports_release`` and ``make
scan-table`` ran in the first checkout after its make target, and their
files are copied to ``reports_537e51a/``:

- ``port_budgets.rst``: every strip port group within its budget, setup at
  ss and hold at ff, in ``func``, ``shift`` and ``mbist``. The smallest
  margins are ``dump_shift`` setup (4.294 against 5.0 ns) and ``up_out_``
  hold (+0.142 ns).
- ``sram_read_paths.rst`` (estimates): ``dout1`` setup +4.958 ns at ss at
  station 6, as in the build of 2a54de0.
- ``flat_timing_record.rst``: flat timing on the joined SPEF with stream
  paths by name, every mode at ss and ff.
- ``signoff_timing_record.rst``: the paths of the make target's sign-off
  runs of both levels.
- ``doc/scan_chains.rst``: 20 chains of 1,068 to 1,069 flops, 2 lockup
  latches, 418 sequential cells and macros off the chains.

Not run
-------

- A clean build of the release commit itself, which adds records and
  documents to 537e51a, and ``make signoff`` without ``--record``, whose
  record check compares the figures with ``runs/signoff.csv``.
