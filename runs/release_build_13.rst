Release 1.3 build: spare cells, clock layers and the first metal-only ECO
=========================================================================

Release 1.3 adds spare cells to both levels, routes the top's clock nets
again where the global router leaves them off met3-met4 (review row C23),
and applies review row C21's fix as a metal-only ECO on the signed-off base.
The RTL is unchanged (frozen at 4307312), and so are the bench and the
limits. Every run here used ``THREADS=6`` for the build and 4 for trials.

Strip
-----

The strip was built from synthesis to its final views at bf7b3db, with 24
spare groups of 14 cells (336 spare cells and 24 tie cells). Its sign-off
run with ``--record`` gave SIGNOFF PASS with 29 checks (``record`` not
applicable while recording), after the new views were committed.

.. list-table::
   :header-rows: 1

   * - Strip figure
     - Release 1.2 (clean build of 8d84780)
     - With spare cells
   * - Placed cells; sign-off's logic cells
     - 20,635; 18,957
     - 20,993; 18,957
   * - Cell area; wire
     - 227,641 um\ :sup:`2`; 556,683 um
     - 231,638 um\ :sup:`2`; 560,246 um
   * - Setup at ss; hold at ff
     - +1.374; +0.080 ns
     - +1.347; +0.077 ns
   * - Power at tt
     - 23.1 mW
     - 22.95 mW
   * - Spare groups within (95%; all logic cells, at global placement)
     - none
     - 111 um; 149 um

The abstract is unchanged byte for byte, since it covers the whole outline
on every routing layer. The Liberty views keep every arc and pin, and their
area goes from 227,648 to 231,647 um\ :sup:`2`. Their timing tables moved
with the new placement, by 0.010 ns on average and at most 0.159 ns at ss
(0.003 and 0.043 ns at ff), and the pin capacitances by at most 4.9 fF.

Global route trials at the top
------------------------------

Each trial ran the top from synthesis to global route on the strip views of
the release 1.2 build (T2, T2b) or of the new strip (T3, and the builds),
with trial E3's 140 um east band and its second route of the clock nets that
the first route leaves off met3-met4, and 34 spare groups of 15 cells. The
overflow is the global router's total after the antenna rounds and the
overflow passes, which detailed routing starts with.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock nets routed again
     - Overflow
     - Clock nets off met3-met4 at the end
   * - T2 (e2080ae)
     - after the first route, and once more after the overflow passes
     - 0 after the passes, then 18
     - 0
   * - T2b (71ec4eb)
     - after the first route, and once more ahead of the passes, which then
       leave clock nets alone
     - 16
     - 0
   * - Build of c8717b6
     - as T2b, with the passes free to route clock nets
     - 30 (7 after the antenna rounds, 35 after the second clock route)
     - 0
   * - T3 (7ba659b, on the build's clock tree)
     - after the first route, and ``clock_west_hub_out`` alone (1,049 um
       under met3) ahead of the passes
     - 14
     - 4
   * - Build of 7ba659b
     - after the first route only
     - 2
     - 5

After the first route seven clock nets ran partly under met3, among them
the trunk ``clock_trunk_1_out`` (511 um) and ``clock_west_hub_out``
(690 um); routed again, all seven kept to met3-met4. The repair's and the
antenna rounds' incremental routes then took five nets off again, the west
hub for 1,049 um, and each attempt to route them back onto met3-met4 left
14 to 35 overflowed gcells that three passes could not clear: in the east
band beside u_strip0's dump pins (x 2553 to 2567 um, y 1352 to 1373 um),
among the ``vis_*`` registers and, for the west hub, along its own path.
The build therefore routes them again after the first route only and
reports the rest.

In T2 the spare groups of the east band stood at (2542.9, 1375.8) and
(2564.8, 1654.8) um, beside two of those gcells, but the same groups left 0
overflowed gcells after the passes before the second clock route, so they
were kept.

The build of 7ba659b
--------------------

The top was built at ``THREADS=6`` from synthesis through both ECO rounds to
its base (``6_base.*``) with the code of 7ba659b, on the new strip's views.
Detailed routing started with 2 overflowed gcells and ended with 0
violations. At global route the core clock spread 0.916 ns at ss, the
``gates`` branch latest at 5.082 ns behind the west hub's detour.

The base's sign-off run (``-D layout=6_base``, its own ``--out``) passed
every check but ``clocks``, which failed on the clock slew of five
register pins at tt, 218 ps against 150 ps:

.. code-block:: text

    fail slew/func/tt_025C_1v80: 218.19 ps (at most 150),
      g_station[4].u_aligner.read_address[6]_reg/CLK; 5 of 3255 pins over

The five pins share one leaf net, ``clknet_leaf_21_clock_channel_2_root_out``,
whose buffer stands at x 206 um between three ``link_data_q`` registers at x
20 to 39 um and ``read_address[6]`` and ``[7]`` at x 458 and 472 um, with
478 um of met1 on the net (review row C24).

Metal-only ECO
--------------

The change list of 57c56a0 takes two spare cells:

.. code-block:: text

    handle                   function   spare                              x_um       y_um  distance
    reset_driver1            buf_2      spare_g020_buf_2_7             1099.400   1055.360   168.041
    clock_split_station4     buf_8      spare_g008_buf_8_9              451.720    952.000    45.480
    [INFO FLW-0319] 13552 nets held with 228671 shapes, 7 nets to route

The detailed route of the 7 changed nets ended with 0 violations, and no
changed net breaks the antenna rule. The first try of the stage stopped on
the tie net's dont_touch flag (ODB-0372), which the stage now lifts for its
edits. After the clock split no register clock pin is over 150 ps at tt.

.. code-block:: text

    cells 190293: added 0, removed 0, moved 0
    nets 13683 base, 13685 eco: 13676 unchanged in pins and wiring
    FIGURE nets_rerouted 7
    ECO DEF COMPARE PASS
    30 base layers compared
    FIGURE base_layer_shapes 37449692
    BASE LAYERS CHECK PASS

With only the C21 buffer, the base-layer check first failed on ``li1``:
3 XOR polygons, where the new contacts' ``li1`` pads stand partly outside
the spare's pins. ``li1`` now counts with the metal masks (plan, Spare cells
and metal-only ECOs).

Sign-off and checks
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Top sign-off, ECO design, ``--record``
     - SIGNOFF PASS, 32 checks, ``frozen`` (4 items), ``rebuilt``,
       ``clocks``, ``levels``, drc and lvs included; setup +0.864 ns at ss,
       hold +0.181 ns at ff, clock slew 113.9 ps at tt, 210.7 mW
   * - Top sign-off, base (``-D layout=6_base``)
     - SIGNOFF FAIL on ``clocks`` alone (above)
   * - Strip sign-off, ``--record``
     - SIGNOFF PASS, 29 checks
   * - ``make check-scan`` (both levels)
     - PASS, 20 chains of 1,068 to 1,069 flops, flushed; 294 spare scan
       flops on no chain (48 in each strip, 102 at the top)
   * - ``make check-clocks`` (both levels)
     - PASS: ss insertion at most 4.719 ns, skew 0.753 ns; ff at most
       1.706 ns, skew 0.260 ns; ``vis_*`` 4.128 to 4.142 ns at ss
   * - ``make flat-timing`` (both levels)
     - PASS: setup +0.730 ns at ss, hold +0.077 ns at ff, in every mode
   * - ``make check-ir``
     - PASS: VPWR 0.0642%, VGND 0.0624% of their 3% share
   * - ``make check-metal-eco``
     - PASS (above)
   * - ``make port-budgets`` (``runs/reports_7ba659b/port_budgets.rst``)
     - every group of ``func``, ``shift`` and ``mbist`` within its budget;
       smallest margins ``up_in_`` setup +0.724 ns, ``core_rst_n`` hold
       +0.097 ns over its 0.85 ns floor (``u_strip0``, which takes no delay
       cells) and setup +0.740 ns (``u_strip1``), ``up_out_`` hold +0.159 ns;
       ``core_rst_n`` driven by ``buf_2``, ``buf_4`` and ``buf_6`` cells
   * - ``make sram-read-paths`` (``runs/reports_7ba659b/sram_read_paths.rst``)
     - below

The clock trunk and branch nets' routed length by layer (``make
clock-layers``; release 1.2 from the clean build of 8d84780):

.. list-table::
   :header-rows: 1

   * - Top trunk and branch nets
     - met1
     - met2
     - met3
     - met4
     - Runs over 14 um on met1 or met2
   * - Release 1.2 (119 nets)
     - 1,186 um
     - 2,241 um
     - 18,285 um
     - 15,752 um
     - 35
   * - Release 1.3 candidate (113 nets)
     - 1,504 um
     - 1,961 um
     - 17,567 um
     - 14,300 um
     - 25

The trunk ``clock_trunk_1_out`` has no run left on met1 or met2 (279, 63 and
51 um of met2 in release 1.2). The longest are now the west hub's, 507 um of
met1 and 394 um of met2. The strip's trunk and branch nets have 1,169 um of
met2 against 1,344 um.

The SRAM read nets, traced through buffers in the final databases with a
probe script kept outside the repository:

.. list-table::
   :header-rows: 1

   * - Read nets
     - Release 1.2
     - Release 1.3 candidate
   * - ``dout0`` with buffers (buffers, longest chain)
     - 10 (49, 11)
     - 6 (27, 8)
   * - ``dout1`` with buffers (buffers, longest chain)
     - 17 (45, 9)
     - 16 (25, 5)
   * - Farthest capture flop from its pin, ``dout0``; ``dout1``
     - 95.2; 107.6 um
     - 61.0; 98.9 um
   * - Worst read path at ss (``make sram-read-paths``, estimate), ``dout0``; ``dout1``
     - +1.715 ns, station 4; +2.680 ns, station 7
     - +3.508 ns, station 4; +3.803 ns, station 7

Bad inputs on the real base
---------------------------

``tests/metal_eco/stage_errors.sh`` stopped the stage on each bad change
list (FLW-0307, no net ``u_strip1_reset_eco_delay_9_out``; FLW-0305,
``u_strip1`` has no pin ``core_reset_n``; FLW-0312, no free spare of
``xor2_1``). ``tests/metal_eco/run.sh`` passed the real ECO and saw the
check fail on each bad layout:

.. code-block:: text

    BASE LAYERS CHECK PASS
    FAIL missing eco GDS .../no_such_layout.gds
    FAIL eco GDS .../truncated.gds not read: Unexpected end-of-file ...
    hold4366 (sky130_fd_sc_hd__dlygate4sd3_1) moved by 1 sites to x 9660
    FAIL layer diff.drawing 65/20 differs: 10 XOR polygons, 4 shapes only in the base, 4 only in the ECO
    FAIL 1 cells moved or resized: ['hold4366']
    FILLER_0_1019 (sky130_fd_sc_hd__fill_1) moved by 1 sites to x 478400
    FAIL layer nwell.drawing 64/20 differs: 1 XOR polygons, 1 shapes only in the base, 0 only in the ECO
    BASE LAYERS CHECK FAULTS DETECTED

The moved fill cell's case first stopped in the test itself, whose pattern
did not read a fill cell's placement with its ``SOURCE``, and was run again
after the fix.

CI
--

A clean-clone ``.ci/run`` of aaec5a7 with an empty HOME passed in 19 min
23 s (ALL TESTS PASSED). The first, of ea81f9f, failed the floorplan
check on the placed strip, which counted the 48 spare flops' tied ``SCD``
and ``SCE`` pins as stitching before the scan stage; the check now leaves
spare flops out.


Clean build of b55faec
----------------------

A clean clone of b55faec, the commit that holds the release 1.3 candidate's
views and records, ran ``make signoff THREADS=6`` with the lock beside it,
an empty HOME and without ``--record``. It shared the machine with the
leaf-split build below for most of its run.

- It exited 0 in 3 h 33 min (wall time by ``/usr/bin/time``).
- Strip: SIGNOFF PASS, 30 checks, ``lock``, ``rebuilt`` and ``record``
  included; setup +1.347 ns, hold +0.077 ns, 22.95 mW.
- Top (the ECO design): SIGNOFF PASS, 33 checks, ``lock``, ``rebuilt``,
  ``record``, ``frozen`` and ``levels`` included.
- The project checks passed: scan (20 chains of 1,068 to 1,069 flops,
  flushed), clocks (ss insertion at most 4.719 ns, skew 0.753 ns; ff
  1.706 ns, 0.260 ns), flat timing (setup +0.730 ns at ss, hold +0.077 ns
  at ff in every mode), the ECO DEF comparison, the base-layer check and the
  IR split (VPWR 0.0642%, VGND 0.0624%).

``signoff run --release`` on that build, each level with its own
``--out``, gave SIGNOFF PASS at both levels: strip 30 checks, top 33.

The top's ``1_synth.v`` and ``3_place.def`` and the strip's
``6_final.def`` equal the development build's byte for byte (the files
compared), and every figure above equals the candidate's.

Leaf split in the base: the build of 1e3e762
--------------------------------------------

The tree step's leaf split now also splits a leaf net whose registers spread
over more than 300 um (review row C24, ``flow/correlator_core/clock.tcl``).
The top was built again from the clock tree stage at ``THREADS=6`` with the
code of 1e3e762, on the same placement (``4_1_scan.odb`` of the build of
7ba659b, whose ``3_place.def`` the clean build of b55faec reproduces) and the
same strip. A first try at ``THREADS=8`` was stopped at the first ECO round,
since the release builds pin 6 threads; its global route gave the same
figures as the run at 6.

.. code-block:: text

    [INFO FLW-0129] leaf net clknet_leaf_21_clock_channel_2_root_out spreads over 458 um: split into 2 squares
    [INFO FLW-0129] leaf net clknet_leaf_23_clock_west_lower_root_out spreads over 377 um: split into 3 squares
    [INFO FLW-0129] leaf net clknet_leaf_18_clock_north_root_out spreads over 370 um: split into 3 squares
    [INFO FLW-0128] 46 copies of tree buffers for registers spread above the leaves or over more than 300.0 um of a leaf (3 leaf nets)

The tree step's balance on placement estimates equals the build of
7ba659b's within 0.01 ns on every branch mean but ``north`` (4.532 against
4.498 ns, latest 4.639 against 4.566 ns) and ``west_lower`` (4.093 against
4.077 ns).

- Global route: 7 clock nets off met3-met4 after the first route (the trunk
  890 um, the west hub 649 um), all back on them after their second route;
  0 overflowed gcells after the repair route, 2 after the antenna rounds and
  2 after the three overflow passes, at the start of detailed routing (the
  build of 7ba659b: 0, 7, 2). 12 clock nets end global routing partly under
  met3 (7ba659b: 5).
- Detailed routing and both ECO rounds ended with 0 violations.
- The change list of 1e3e762 holds C21's reset driver alone. The stage put
  ``reset_driver1`` on ``spare_g020_buf_2_7``, 168 um from its pins, held
  13,602 nets as special wiring and routed 3, with 0 violations.

.. list-table::
   :header-rows: 1

   * - Run on the build of 1e3e762
     - Result
   * - Top sign-off, base (``-D layout=6_base``, its own ``--out``)
     - every design check passes, ``clocks`` included (24 items; clock slew
       at most 110.7 ps at tt); ``frozen`` has no start but the layout
       itself, ``rebuilt`` ran before the hand-off views were written, and
       ``record`` compared the base with the candidate's record
       (``excepted_endpoints`` 2,378 against 2,364), so the run's verdict is
       SIGNOFF FAIL on those three; setup +0.950 ns at ss, hold +0.200 ns at
       ff, 210.7 mW
   * - Top sign-off, ECO design, ``--record``, after ``make handoff``
     - SIGNOFF PASS, 31 checks (``lock`` not applicable in the development
       checkout), ``frozen`` with 5 items (base layers, clock tree, pins, pin
       order, outline), ``rebuilt``, ``clocks`` and ``levels`` included;
       setup +0.950 ns, hold +0.200 ns, clock slew 110.7 ps at tt, skew
       0.554 ns, 14,287 placed cells, 1.370 m of wire, 210.7 mW
   * - ``make port-budgets`` (``runs/reports_1e3e762/port_budgets.rst``)
     - 0 groups over budget; smallest margins ``core_rst_n`` setup +0.709 ns
       (``u_strip1``) and hold +0.106 ns over its 0.85 ns floor
       (``u_strip0``), ``up_in_`` setup +0.735 ns, ``up_out_`` hold
       +0.159 ns; ``core_rst_n`` driven by ``buf_2``, ``buf_4`` and ``buf_6``
   * - ``make sram-read-paths`` (``runs/reports_1e3e762/sram_read_paths.rst``)
     - worst ``dout0`` +3.744 ns (station 4), ``dout1`` +3.916 ns (station
       7); 13 of the 16 station ports within 0.3 ns of release 1.1's or
       above them, ``dout0`` of stations 4 and 5 and ``dout1`` of station 7
       not
   * - ``make clock-layers``
     - top trunk and branch nets 1,360 um of met1, 2,285 um of met2, 47 runs
       over 14 um (the west hub 392 um of met1, the trunk 144 um of met2)
   * - ``scripts/core_utilization.py``
     - 15.5% at the top (220,808 of 1,429,096 um\ :sup:`2` of rows)
   * - SRAM read nets with buffers (the probe of the candidate's table)
     - ``dout0`` 8 (21 buffers, longest chain 6), ``dout1`` 17 (42, longest
       14 at station 7); farthest capture flop 31.1 um (``dout0``) and
       98.9 um (``dout1``) from its pin
   * - ``make check-clocks`` (top, with the strips)
     - PASS: ss insertion at most 4.478 ns, skew 0.565 ns; ff at most
       1.661 ns, skew 0.193 ns; ``vis_*`` 3.913 to 3.930 ns at ss (limit
       4.2 ns)
   * - ``make flat-timing`` (top, with the strips)
     - PASS: setup +0.844 ns at ss, hold +0.077 ns at ff (inside a strip),
       in every mode
   * - ``make check-ir``
     - PASS: VPWR 0.0642%, VGND 0.0624% of their 3% share

``make check-scan`` on the top passed: 20 chains of 1,068 to 1,069 flops,
each flushed with 128 bits, and the 294 spare scan flops on none. Not run
on this build: the strip's checks (the strip is unchanged) and the
metal-only ECO stage's bad-input tests, which ran later (below).

``make check-metal-eco`` on the build of 1e3e762:

.. code-block:: text

    cells 190247: added 0, removed 0, moved 0
    nets 13739 base, 13740 eco: 13736 unchanged in pins and wiring
    FIGURE nets_rerouted 3
    ECO DEF COMPARE PASS
    FIGURE base_layer_shapes 37451901
    BASE LAYERS CHECK PASS

A clean clone of 1e3e762 started ``make signoff THREADS=6`` with the lock
beside it, an empty HOME and without ``--record``. By its global route
stage its top's ``3_place.def`` and ``5_1_grt.guide`` equal the build of
1e3e762's byte for byte, and its strip's ``6_final.def`` equals release
1.3's. It was stopped there, before detailed routing, so the candidate has
no clean build to its end and no ``--release`` run yet.

``tests/metal_eco/stage_errors.sh`` and ``tests/metal_eco/run.sh`` ran on
the new base: the stage stopped on each bad change list (FLW-0307, 0305,
0312), the real ECO passed the base-layer check, and the check failed on
each bad layout (missing and truncated GDS, a moved delay cell, a moved
fill cell), ending ``BASE LAYERS CHECK FAULTS DETECTED``.

A clean-clone ``.ci/run`` of c2f0455 with an empty HOME passed in 26 min
52 s (ALL TESTS PASSED), with other builds on the machine.
