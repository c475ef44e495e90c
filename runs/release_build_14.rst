Release 1.4 build: SRAM output hold and strip stream budgets
============================================================

Release 1.4 changes what the timing runs check, not the RTL (frozen at
4307312), the bench or the limits:

- The run-time SRAM view (``flow/lib/sram_views.tcl``) gains an output hold
  arc of 1.0 ns from the rising edge of ``clk0`` and ``clk1`` to ``dout0``
  and ``dout1``, from the kit model's ``T_HOLD``, an estimate. The kit's
  view has only the falling-edge read arc, so no run checked the capture
  flops' hold against the moment the macro's output goes unknown. Every
  timing run now reads that view: the flow's stages, the flat sessions of
  the project's checks and reports (``scripts/read_flat_design.tcl``) and
  the top's sign-off (its ``[[macro]]`` names the view).
- The strip's stream ports hold each side to its own share: an input delay
  of 5.3 ns on ``down_in_*`` and ``up_in_*`` (the cycle less the receiver's
  6.8 ns) and an output delay of 9.8 ns on ``down_out_*`` and ``up_out_*``
  (the cycle less the sender's 2.3 ns), where 2.5 and 7.0 ns let two strips
  that each met their own budgets use 14.9 ns of one flat path.

Every build here ran at ``THREADS=6`` in a clean clone with an empty HOME
and the lock beside it.

The build of bafacd5
--------------------

A clean clone of bafacd5 ran ``make signoff THREADS=6
SIGNOFF_ARGS=--record``. The strip was built from synthesis to its views
and GDS, and its sign-off then failed ``rebuilt`` (the committed strip views
were the old strip's, which ``make signoff`` does not replace) and ``lock``
(the lock's testbench had changed; commit 227cf13 copies it). The same
checkout then took the later commits, whose changes to the flow are the
metal-only stage and its change list (3fd908b, then fa8ae1b), copied the
new strip views into ``views/``, ran the strip's sign-off with ``--record``
and built the top from synthesis with ``make final``. After ``make
handoff`` the top's sign-off ran with ``--record``, then ``make
project-checks`` and the reports below.

Strip
~~~~~

.. list-table::
   :header-rows: 1

   * - Strip figure
     - Release 1.3 and 1.3.1 (bf7b3db)
     - Build of bafacd5
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks (``--record``; ``lock`` and ``rebuilt`` pass)
   * - Placed cells; cell area
     - 20,993; 231,638 um\ :sup:`2`
     - 20,997; 232,258 um\ :sup:`2`
   * - Wire
     - 560,246 um
     - 566,021 um
   * - Setup at ss; hold at ff
     - +1.347; +0.077 ns
     - +0.446 (``up_in_data[16]`` into row 1, column 4); +0.070 ns
   * - Clock skew; clock slew at tt
     - 
     - 0.378 ns; 86.9 ps
   * - Power at tt
     - 22.95 mW
     - 23.22 mW

The strip's setup now binds on its stream inputs: 6.8 ns from the pin to
the first register, of which the path uses about 6.35 ns. Its own flat
timing gives the same +0.446 ns at ss (``up_in``) and +0.070 ns at ff.
The abstract is unchanged; the Liberty views moved with the new placement.

Top, to its base
~~~~~~~~~~~~~~~~

The top was built from synthesis on the new strip's views with the code of
bafacd5. Global routing left 0 overflowed gcells after the repair route, 1
after the antenna rounds and 1 at the start of detailed routing, in the
east band beside ``u_strip0``'s dump pins (x 2539 to 2546 um, y 1325 to
1339 um, 11 wires on 10 tracks: dump data and the east upper clock root).
Detailed routing ended with 0 violations.

At the clock tree stage, on placement estimates and before hold repair,
the SRAM read paths held hold against the new arc by +0.501 ns at ss and
+0.751 ns at ff (a probe on ``4_cts.odb``), and the hold repair took 54
endpoints, none a capture flop (52 in the rebuild of 1e3e762 below). No
repair buffer on a read net is a hold buffer: those on the read nets are
named by the design repair (``fanout``, ``max_cap``, ``wire``).

The first ECO round's reset floor gave every strip's ``core_rst_n`` delay
cells at ff, where the build of 1e3e762 gave ``u_strip1`` alone:

.. code-block:: text

    core_rst_n at ff, floor 0.850 ns, goal 1.000 ns
    strip        before    after  delays
    u_strip0      0.513    1.242       2
    u_strip1      0.351    1.440       3
    u_strip2      0.579    1.315       2
    u_strip3      0.837    1.211       1

Metal-only ECO
~~~~~~~~~~~~~~

The change list of 1e3e762 buffered ``u_strip1`` alone after its second
delay. On this base the stage took it and stopped in detailed routing with
DRT-0222 (``u_strip1_reset_eco_delay_2/X`` not visited by any guide), since
the third delay was left driving nothing. The stage now stops on such a
list itself (FLW-0325) and removes a net left with no pin (FLW-0324); the
old list is kept as ``eco/superseded/correlator_core_1e3e762.eco``, for
that base only.

The list of 3fd908b put a ``buf_2`` after every strip's last delay. Its
route passed, but ``make port-budgets`` found ``u_strip1``'s reset at its
pin 7.465 ns after the clock at ss, against the strip's 7.0 ns budget
(-0.465 ns), and ``u_strip2``'s at 6.956 ns, while at ff both kept more
than 0.98 ns over the 0.85 ns hold floor. The third delay of ``u_strip1``
drove the 179 um to the spare with 0.47 ns of slew (1.42 ns of delay) and
the buffer took 0.58 ns more.

The list of fa8ae1b leaves one delay out of each of those two paths. With
``u_strip1``'s last delay left out, its second delay's net to the spare
broke the antenna rule (FLW-0323, a try on this base), so ``u_strip1``
leaves its middle delay out and its last delay takes the first one's
output; ``u_strip2`` leaves its last delay out.

.. code-block:: text

    handle                   function   spare                              x_um       y_um  distance
    reset_driver0            buf_2      spare_g021_buf_2_7             1111.360   1373.600   110.991
    reset_driver1            buf_2      spare_g020_buf_2_7             1093.880   1060.800   179.001
    reset_driver2            buf_2      spare_g019_buf_2_7             1128.840    750.720   197.879
    reset_driver3            buf_2      spare_g023_buf_2_7             1374.480    204.000   224.649
    [INFO FLW-0324] net u_strip1_reset_eco_delay_1_out has no pin left and is removed
    [INFO FLW-0324] net u_strip2_reset_eco_delay_1_out has no pin left and is removed
    [INFO FLW-0319] 13714 nets held with 232599 shapes, 13 nets to route

``make check-metal-eco``: the DEF comparison passed with 0 cells added,
removed or moved and 15 nets rerouted or reconnected (the two removed among
them), and the base-layer check passed on 37,481,605 shapes.

Top sign-off and checks
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Top figure
     - Release 1.3.1 (1e3e762)
     - Build of bafacd5, change list of fa8ae1b
   * - Sign-off of the ECO design
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks (``--record``; ``lock``, ``rebuilt``,
       ``frozen`` with the clock tree and ``levels`` pass)
   * - Setup at ss; hold at ff; hold at ss
     - +0.950; +0.200 ns; 
     - +0.756; +0.200; +0.455 ns (an SRAM capture flop against the output
       hold arc)
   * - Placed cells; cell area; wire
     - 14,287; 196,184 um\ :sup:`2`; 1.370 m
     - 14,478; 197,393 um\ :sup:`2`; 1.383 m
   * - Clock skew (sign-off); clock slew at tt
     - 0.554 ns; 110.7 ps
     - 0.499 ns; 108.8 ps
   * - Power at tt
     - 210.7 mW
     - 212.2 mW
   * - Spare cells in use
     - 1
     - 4
   * - ``make check-clocks``: insertion and skew at ss; at ff
     - 4.478 and 0.565 ns; 1.661 and 0.193 ns
     - 4.579 and 0.644 ns; 1.705 and 0.230 ns
   * - ``vis_*`` flops at ss
     - 3.913 to 3.930 ns
     - 3.935 to 3.952 ns
   * - ``make flat-timing``
     - +0.844 ns at ss, +0.077 ns at ff
     - +0.695 ns at ss (``vis_ready`` into ``vis_baseline[2]``), +0.070 ns
       at ff (inside ``u_strip2``)
   * - ``make check-ir``
     - 0.0642% and 0.0624%
     - 0.0643% (VPWR) and 0.0634% (VGND)
   * - ``make check-scan``
     - PASS
     - PASS, 20 chains of 1,068 to 1,069 flops
   * - Clock layers, trunk and branch nets (``make clock-layers``)
     - met1 1,360 um, met2 2,285 um, 47 runs over 14 um
     - met1 1,153 um, met2 1,953 um, 31 runs over 14 um

``make port-budgets`` (``runs/reports_bafacd5/port_budgets.rst``): 0 groups
over budget in ``func``, ``shift`` and ``mbist``. The smallest margins are
``core_rst_n`` setup +0.537 ns (``u_strip0``; ``u_strip1`` +0.621 ns,
``u_strip2`` +1.263 ns, ``u_strip3`` +0.548 ns) and hold +0.634 ns over its
floor (``u_strip2``), ``up_out_`` hold +0.140 ns and ``row_`` hold
+0.215 ns. The stream groups use 1.390 ns (``down_in_``) and 1.733 ns
(``up_in_``) of their 5.3 ns input budgets, and 6.029 and 6.042 ns of their
9.8 ns output budgets.

SRAM read paths
~~~~~~~~~~~~~~~

``make sram-read-paths`` (``runs/reports_bafacd5/sram_read_paths.rst``),
estimates:

- Hold against the output hold arc: worst +0.455 ns at ss (``dout0``,
  station 5) and +0.719 ns at ff (``dout0``, station 5); 0 of the 48
  station ports below 0. The capture flops' clock comes 0.37 to 0.58 ns
  after their macro's clock pin at ss, late capture against early launch
  (0.11 to 0.18 ns at ff). The gate branch parts from the SRAM branch at
  the trunk, so the clock reconvergence pessimism that the path gets back
  is 0.044 ns.
- Setup: worst ``dout1`` +2.721 ns (station 7) and ``dout0`` +4.216 ns
  (station 4) at ss (1e3e762: +3.916 and +3.744 ns).
- Repair buffers on the read nets, counted by a probe that follows each
  read pin's net through buffers to its flop: ``dout0`` 5 nets with 14
  buffers (longest chain 4), ``dout1`` 23 nets with 60 buffers (longest 9,
  station 7's ``dout1[10]``). The same probe on the rebuild of 1e3e762
  counts 8 nets with 18 buffers and 17 nets with 33.

Output hold on the 1.3.1 layout
-------------------------------

The new view was written to a folder of its own and read against the
layout of the clean build of f41ea21 below (the layout of 1e3e762):

- ``scripts/sram_read_paths.py`` with ``--sram-lib`` naming it
  (``runs/reports_1e3e762/sram_read_paths_hold_arc.rst``): hold against the
  arc holds on every station port, worst +0.385 ns at ss (``dout0``,
  station 4) and +0.704 ns at ff. The capture flops' clock comes 0.48 to
  0.65 ns after the macro's clock pin at ss.
- A copy of the top's sign-off configuration whose ``[[macro]]`` names the
  view, run with ``--only timing``: SIGNOFF PARTIAL with its 8 checks
  passed, hold +0.385 ns at ss, +0.309 ns at tt and +0.200 ns at ff.

So the check does not fail on that layout either. Its earlier read-path
report (``runs/reports_1e3e762/sram_read_paths.rst``) gave capture minus
launch of 0.94 to 1.10 ns for hold at ss, with the hold path launched by
the falling edge, the only arc that the kit's view has. The falling edge's
latency at the macro's clock pin is about 0.4 ns below the rising edge's
(3.390 against 3.789 ns at station 0's ``dout0``), so those figures
overstate the skew against the rising edge, from which the output hold
counts.

The same report run with the kit's view fails, as it should: every hold
path is launched by the falling edge (``SRAM READ PATHS FAIL``, 16 faults
at ff), and ``tests/reports/run.sh`` keeps that case.

Clean build of f41ea21 (release 1.3.1)
--------------------------------------

f41ea21 is fe3304a with the lock's testbench; its build inputs are those of
1e3e762. A clean clone of fe3304a first ran ``make signoff THREADS=6``
without ``--record``, which built the strip and stopped at its sign-off on
``lock`` alone (29 of 30 checks passed, ``record`` among them), after 25 min
48 s. With the testbench copied and committed as f41ea21 in that clone,
``make signoff THREADS=6`` ran again and exited 0 after 1 h 17 min 58 s,
sharing the machine with the build of bafacd5: SIGNOFF PASS at both levels
inside make (strip 30 checks, top 33, ``lock``, ``rebuilt``, ``record``,
``frozen`` and ``levels`` included), and the project's checks passed.
``signoff run --release`` on that build, each level with its own ``--out``:
SIGNOFF PASS, strip 30 checks and top 33. ``make clock-layers`` on its
final DEF gives the development build's figures (met1 1,360 um, met2
2,285 um, 47 runs).

Bad-input tests on this build
-----------------------------

``tests/metal_eco/stage_errors.sh`` passed (METAL ECO STAGE ERRORS
DETECTED): each bad change list stopped the stage, the new case among them,
the change list of 1e3e762 as it stands on this base (FLW-0325, ``net
u_strip1_reset_eco_delay_2_out keeps its driver and no load``).

``tests/reports/run.sh`` passed (REPORT FAULTS DETECTED), with the new case
of the kit's SRAM view (every hold path launched by the falling edge). Its
first run on this build failed on the renamed-capture case: in this build
the capture flops' output nets take the flops' names, so renaming every
``dout1_word`` in the netlist renamed those nets too, and the session
stopped on partly annotated drivers before the check that the case is
for. The case now renames the flops on their instance lines and in the
joined SPEF's name map, and then fails as it should (``ff: station 3
dout1: no dout1_word capture flop``).

Clean build of e9e6008 (release 1.4)
------------------------------------

e9e6008 holds the views and sign-off record of the build of bafacd5 with
the change list of fa8ae1b. A clean clone of it, with the lock beside it,
an empty HOME and without ``--record``, ran ``make signoff THREADS=6``,
sharing the machine with other runs: it exited 0 in 1 h 37 min 46 s, with SIGNOFF
PASS at both levels inside make (strip 30 checks, top 33, ``lock``,
``rebuilt``, ``record``, ``frozen`` and ``levels`` included), and the
project's checks passed. The top's ``1_synth.v``, ``3_place.def``,
``5_1_grt.guide``, ``6_base.def``, ``6_final.def`` and ``6_final.v`` and the
strip's ``6_final.def`` and ``6_final.v`` equal the build of bafacd5's byte
for byte, and so does the top's SPEF at ss but for its date line.
``signoff run --release`` on that build, each level with its own ``--out``
and started once its views were written: SIGNOFF PASS, strip 30 checks and
top 33.

A clean clone of e9e6008 with an empty HOME ran ``make test THREADS=4``, the
test command that CI runs at 8 threads: ALL TESTS PASSED in 14 min 57 s.
