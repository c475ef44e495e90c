=============
Release notes
=============

Release 1.5
===========

Release 1.5 mends antenna faults across the strip edge. The RTL (frozen at
4307312), the bench, the limits, the constraints, the top's floorplan and
the strip's layout are release 1.4's; the strip's abstract changes, and the
top was built again on it. Its figures come from "the development build of
43e462e" (``runs/release_build_15.rst``). Release 1.5 is 406a1b5, which
holds that build's views and sign-off record. A clean clone of 43e462e, with the
lock beside it and an empty HOME, built both levels to GDS and their
hand-off views at ``THREADS=6`` in 1 h 12 min, with the layout targets that
``make signoff`` runs; its final DEF, netlists and SPEF (the SPEF's date line
aside) equal the development build's byte for byte. The same checkout,
moved to 406a1b5, whose changes are views, records and documents, then ran
``make signoff THREADS=6`` without ``--record``: make rebuilt nothing, and it
exited 0 in 47 min 22 s with SIGNOFF PASS at both levels (strip 30 checks,
top 33, ``lock``, ``rebuilt``, ``record``, ``frozen`` and ``levels`` included) and
the project's checks passing, the flat antenna check among them. ``signoff
run --release`` passed at both levels (strip 30 checks, top 33). The commits
after 406a1b5 change documents.

- Antenna values of the strip's abstract. The top's antenna check and
  repair, in the flow and in the sign-off, read each strip as its abstract,
  which holds no metal inside the strip. On release 1.4's layout that hid
  nets over the kit's limit: ``down_data[75]``, ``[139]`` and ``[203]`` at
  458 on met2 (each into a strip's ``down_in_data[11]``, whose 41 um of
  met2 inside the strip meets a hold buffer's gate) and three ``dump_data``
  nets on met3 (up to 449), from strip outputs whose driver joins the pin
  only through met4. The abstract now states an input's gate area less the
  share of the limit that the strip's own metal on the pin's net takes, and
  an output's diffusion only where its driver joins at the pin's layer or
  below (``doc/handoff.rst``, Views). The top's repair then protects those
  nets: 1,569 diodes and 289 jumpers over the global route stage's rounds,
  against 1,438 and 287.
- Flat antenna check. ``make check-antennas-flat`` lays the strips' routed
  cells and wiring into the top's routed DEF and runs OpenROAD's antenna
  check on the whole, 5% below the kit's limits; it is in ``make signoff``'s
  project checks. Release 1.4's layout fails it on 6 nets, release 1.5's
  passes with none (``runs/antenna_flat.rst``).
- Metal-only ECO. The change list gains ``route NET``, a base net routed
  again with the changed nets, and names ``net2839`` and ``net6160``,
  which the spare tie nets' route needs room from on the new base. The
  global route stage's overflow passes can take a spare's dont_touch tie
  net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Strip sign-off; setup at ss; hold at ff
     - SIGNOFF PASS; +0.446; +0.070 ns
     - SIGNOFF PASS, the same layout; +0.446; +0.070 ns
   * - Top sign-off, ECO design
     - SIGNOFF PASS, 32 checks (``--record``)
     - SIGNOFF PASS, 32 checks (``--record``)
   * - Top setup at ss; hold at ff; hold at ss
     - +0.756; +0.200; +0.455 ns
     - +0.793; +0.200; +0.358 ns
   * - Flat antenna check, 5% below the limits
     - 6 nets over
     - 0 nets over
   * - SRAM capture flop hold against the output hold arc, ss; ff
     - +0.455; +0.719 ns
     - +0.358; +0.709 ns
   * - Flat setup at ss; hold at ff
     - +0.695; +0.070 ns
     - +0.700; +0.070 ns
   * - Clock insertion and skew across both levels, ss; ff
     - 4.579, 0.644 ns; 1.705, 0.230 ns
     - 4.578, 0.663 ns; 1.706, 0.237 ns
   * - ``vis_*`` flops at ss (limit 4.2 ns)
     - 3.935 to 3.952 ns
     - 3.915 to 3.932 ns
   * - Clock pin slew at tt; port skew
     - 108.8 ps; 0.290 ns
     - 109.4 ps; 0.309 ns
   * - Top placed cells; utilization; wire
     - 14,478; 15.5%; 1.383 m
     - 14,980; 15.6%; 1.386 m
   * - Overflow after the repair route, after the antenna rounds, at the start of detailed routing
     - 0, 1, 1
     - 0, 8, 6
   * - Clock trunk and branch nets on met1; met2; runs over 14 um
     - 1,153 um; 1,953 um; 31
     - 998 um; 1,790 um; 24
   * - Worst SRAM read path at ss (estimate), ``dout0``; ``dout1``
     - +4.216 ns, station 4; +2.721 ns, station 7
     - +4.230 ns, station 4; +2.860 ns, station 7
   * - Smallest strip port-budget margins
     - ``core_rst_n`` setup +0.537 ns, hold +0.634 ns; ``up_out_`` hold +0.140 ns
     - ``core_rst_n`` setup +0.452 ns, hold +0.658 ns; ``up_out_`` hold +0.141 ns
   * - Static IR, VPWR and VGND across both levels
     - 0.064% and 0.063%
     - 0.064% and 0.063%
   * - Top power
     - 212.2 mW
     - 212.3 mW

Open in 1.5, each in ``signoff/pending``: the overflow row, which now
starts detailed routing with 6 where 1.4 had 1, review rows C20 and C23
(``core_global_route_overflow``, ``core_sram_read_paths``,
``core_clock_layers``), and the rows of earlier releases. The flat antenna
check counts no metal inside the SRAMs.

Release 1.4
===========

Release 1.4 changes what the timing runs check. The RTL (frozen at
4307312), the bench and the limits are release 1.3's, and so is the top's
floorplan; both levels were built again. Its figures come from "the build
of bafacd5" with the change list of fa8ae1b (``runs/release_build_14.rst``).
Release 1.4 is e9e6008, which holds that build's views and sign-off
record. A clean ``make signoff THREADS=6`` of e9e6008, with the lock beside
it and without ``--record``, passed at both levels (strip 30 checks, top 33,
``lock``, ``rebuilt``, ``record``, ``frozen`` and ``levels`` included), the
project's checks passed, its final DEF, netlist and SPEF equal the build's
byte for byte apart from the SPEF's date line, and ``signoff run
--release`` passed at both levels (strip 30 checks, top 33).

- SRAM output hold. The kit's SRAM view gives each read port one arc, from
  the falling edge, and nothing for how long the previous word stays; the
  kit's simulation model drives ``dout0`` and ``dout1`` unknown 1 ns after
  every rising edge. The run-time view now carries that as an output hold
  arc from the rising edge, 1.0 ns and derated 0.90 early like the macro's
  other figures, an estimate, and every timing run reads it: the flow's
  stages, the flat sessions of the project's checks and reports, and the
  top's sign-off. The capture flops meet hold against it by at least
  +0.455 ns at ss and +0.719 ns at ff, with no read net padded, and the SRAM
  read-path report gives that slack for every station and port.
- Strip stream budgets. The input delay of ``down_in_*`` and ``up_in_*``
  goes from 2.5 to 5.3 ns and the output delay of ``down_out_*`` and
  ``up_out_*`` from 7.0 to 9.8 ns, so each strip is held to its own share
  of the cycle (receiver 6.8 ns, sender 2.3 ns) and two strips that meet
  their own budgets meet the flat path. The strip was built again; its
  setup now binds on its stream inputs, +0.446 ns at ss.
- Metal-only change list. The new base gives all four strips' resets delay
  cells at ff, so each strip's ``core_rst_n`` gets a spare ``buf_2``
  (review row C21). ``u_strip1`` and ``u_strip2`` leave one delay out of
  their paths, which otherwise came 0.465 ns over and 0.044 ns within the
  strip's 7.0 ns setup budget with the buffer added. The stage removes a net
  that a change leaves with no pin, and stops on one left with a driver
  alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.4
   * - Strip sign-off; setup at ss; hold at ff
     - SIGNOFF PASS; +1.347; +0.077 ns
     - SIGNOFF PASS; +0.446; +0.070 ns
   * - Top sign-off, ECO design
     - SIGNOFF PASS, 33 checks in the clean build
     - SIGNOFF PASS, 32 checks (``--record``)
   * - Top setup at ss; hold at ff; hold at ss
     - +0.950; +0.200 ns; 
     - +0.756; +0.200; +0.455 ns
   * - SRAM capture flop hold against the output hold arc, ss; ff
     - +0.385; +0.704 ns (the arc read against that layout afterwards)
     - +0.455; +0.719 ns
   * - Spare cells in use at the top
     - 1
     - 4
   * - Flat setup at ss; hold at ff
     - +0.844; +0.077 ns
     - +0.695; +0.070 ns
   * - Clock insertion and skew across both levels, ss; ff
     - 4.478, 0.565 ns; 1.661, 0.193 ns
     - 4.579, 0.644 ns; 1.705, 0.230 ns
   * - ``vis_*`` flops at ss (limit 4.2 ns)
     - 3.913 to 3.930 ns
     - 3.935 to 3.952 ns
   * - Clock pin slew at tt
     - 110.7 ps
     - 108.8 ps
   * - Top placed cells; utilization; wire
     - 14,287; 15.5%; 1.370 m
     - 14,478; 15.5%; 1.383 m
   * - Overflow after the repair route, after the antenna rounds, at the start of detailed routing
     - 0, 2, 2
     - 0, 1, 1
   * - Clock trunk and branch nets on met1; met2; runs over 14 um
     - 1,360 um; 2,285 um; 47
     - 1,153 um; 1,953 um; 31
   * - Worst SRAM read path at ss (estimate), ``dout0``; ``dout1``
     - +3.744 ns, station 4; +3.916 ns, station 7
     - +4.216 ns, station 4; +2.721 ns, station 7
   * - Smallest strip port-budget margins
     - ``core_rst_n`` setup +0.709 ns, hold +0.106 ns
     - ``core_rst_n`` setup +0.537 ns, hold +0.634 ns; ``up_out_`` hold +0.140 ns
   * - Static IR, VPWR and VGND across both levels
     - 0.064% and 0.062%
     - 0.064% and 0.063%
   * - Top power
     - 210.7 mW
     - 212.2 mW

Open in 1.4, each in ``signoff/pending``: review rows C20 and C23 and the
overflow row (``core_sram_read_paths``, ``core_clock_layers``,
``core_global_route_overflow``), and the rows of earlier releases.

Release 1.3.1
=============

Release 1.3.1 builds the top's base with the leaf split of review row C24,
so that the base passes the sign-off on its own and the metal-only change
list holds C21's fix alone. Everything else is release 1.3's: the RTL
(frozen at 4307312), the strip, its views, the bench and the limits. Its
figures come from "the build of 1e3e762": the top built again from its
clock tree stage with the code of 1e3e762 at ``THREADS=6`` on the placement
of the build of 7ba659b, and the strip of bf7b3db
(``runs/release_build_13.rst``, section "Leaf split in the base"). 1e3e762
holds the top's views and sign-off record from that build. Release 1.3.1
is f41ea21, which is fe3304a with the lock's testbench: a clean ``make
signoff THREADS=6`` of it passed at both levels (strip 30 checks, top 33,
``lock``, ``rebuilt``, ``record``, ``frozen`` and ``levels`` included), the
project's checks passed, and ``signoff run --release`` passed at both levels
(strip 30 checks, top 33) (``runs/release_build_14.rst``).

- Leaf split. The tree step split only buffers above the leaves, and left
  leaf buffers whole. A leaf whose registers spread over more than 300 um is
  now split by 100 um squares as well, each square but the one nearest the
  leaf buffer on a copy of that buffer at its registers' middle. Three leaf
  nets qualify (458, 377 and 370 um), the 440 um leaf of C24 among them.
- The change list drops the spare ``buf_8`` that release 1.3 used for C24,
  and the ECO design's sign-off now freezes the clock tree against the base
  as well (5 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - Top sign-off, base (``-D layout=6_base``)
     - fails ``clocks`` (5 pins, 218 ps at tt)
     - every design check passes, ``clocks`` included
   * - Top sign-off, ECO design
     - SIGNOFF PASS, 32 checks, ``frozen`` 4 items
     - SIGNOFF PASS, 31 checks in the development checkout, ``frozen`` 5 items (clock tree added)
   * - Spare cells in use at the top
     - 2 (``buf_2``, ``buf_8``)
     - 1 (``buf_2``)
   * - Top setup at ss; hold at ff
     - +0.864; +0.181 ns
     - +0.950; +0.200 ns
   * - Flat setup at ss; hold at ff (joined SPEF)
     - +0.730; +0.077 ns
     - +0.844; +0.077 ns
   * - Static IR, VPWR and VGND across both levels
     - 0.064% and 0.062%
     - 0.064% and 0.062%
   * - Clock insertion and skew across both levels, ss; ff
     - at most 4.719 ns, 0.753 ns; at most 1.706 ns, 0.260 ns
     - at most 4.478 ns, 0.565 ns; at most 1.661 ns, 0.193 ns
   * - ``vis_*`` flops at ss (limit 4.2 ns)
     - 4.128 to 4.142 ns
     - 3.913 to 3.930 ns
   * - Clock pin slew at tt
     - 113.9 ps
     - 110.7 ps
   * - Top placed cells; utilization; wire
     - 14,288; 15.4%; 1.382 m
     - 14,287; 15.5%; 1.370 m
   * - Overflow after the repair route, after the antenna rounds, at the start of detailed routing
     - 0, 7, 2
     - 0, 2, 2
   * - Clock trunk and branch nets on met1; met2; runs over 14 um
     - 1,504 um; 1,961 um; 25
     - 1,360 um; 2,285 um; 47
   * - SRAM read nets with buffers, ``dout0``; ``dout1`` (buffers, longest chain)
     - 6 (27, 8); 16 (25, 5)
     - 8 (21, 6); 17 (42, 14)
   * - Worst SRAM read path at ss (estimate), ``dout0``; ``dout1``
     - +3.508 ns, station 4; +3.803 ns, station 7
     - +3.744 ns, station 4; +3.916 ns, station 7
   * - Smallest strip port-budget margins
     - ``up_in_`` setup +0.724 ns; ``core_rst_n`` hold +0.097 ns, setup +0.740 ns
     - ``core_rst_n`` setup +0.709 ns, hold +0.106 ns; ``up_in_`` setup +0.735 ns
   * - Top power
     - 210.7 mW
     - 210.7 mW

Open in 1.3.1: review rows C20
and C23 and the overflow row stand in ``signoff/pending``
(``core_sram_read_paths``, ``core_clock_layers``,
``core_global_route_overflow``) with their attempts and best figures.

Release 1.3
===========

Release 1.3 gives both levels spare cells and makes the top's build end with
a metal-only ECO on its signed-off base. Its first change list closes review
row C21 and fixes a clock leaf that the new base's tree builder stretched
(review row C24). The RTL stays frozen at 4307312, and the bench and the
limits are unchanged. Its figures come from "the build of 7ba659b": the strip
built at bf7b3db, the top built with the code of 7ba659b from synthesis to
its base, and the metal-only ECO stage with the change list of 57c56a0
(``runs/release_build_13.rst``). Release 1.3 is b55faec, the commit that
holds these views. A clean checkout of it, with the lock beside it and an
empty HOME, ran ``make signoff THREADS=6`` without ``--record`` and passed at
both levels inside make (strip 30 checks, top 33, ``lock``, ``rebuilt``,
``record``, ``frozen`` and ``levels`` included) in 3 h 33 min, sharing the
machine with another build, with the project's checks passing and every
figure below reproduced. ``signoff run --release`` on that build passed at both levels (strip 30
checks, top 33).
The release's ECO design signs off; its base alone fails the sign-off's
``clocks`` check (C24), which release 1.3.1 fixes in the base.

What changed from 1.2, and why
------------------------------

- Spare cells. The strip has 24 groups of 14 spare cells and the top 34
  groups of 15, placed after global placement on a tile grid over the logic,
  inputs on a tie cell, outputs open, off the scan chains and the clock tree
  (plan, Spare cells and metal-only ECOs; ``doc/spare_cells.rst``).
- Metal-only ECO stage. The top's routed layout is kept as the base
  (``6_base.*``), the change list ``eco/correlator_core.eco`` is applied to it
  on spare cells alone, and the final stage writes the release files from the
  result. ``make check-metal-eco`` compares the two layouts, DEF and GDS, and
  the top's sign-off freezes base layers, pins, pin order and outline against
  the base (``doc/eco.rst``).
- Review row C21. In the new base only ``u_strip1`` takes reset delay cells,
  and a spare ``buf_2`` now drives its ``core_rst_n``.
- Review row C24. The tree builder put station 4's ``read_address[6]`` and
  ``[7]`` on a leaf 440 um long, 218 ps of clock slew at tt, and the base
  failed the sign-off's ``clocks`` check on them. A spare ``buf_8`` beside
  the two registers takes them off that leaf.
- Review row C23, in part. The global route stage routes again the clock
  nets that its first route leaves off met3-met4 (the trunk among them). The
  later incremental routes still move five, the west hub worst.
- The east band is 140 um, as in trial E3, which the clock-layer route made
  usable. The top's die grows to 2,655.12 x 1,863.20 um, within its goal.

Figures
-------

Release 1.2's column is the build of 1e7440c (its strip is the build of
537e51a), release 1.3's the build of 7ba659b with its metal-only ECO. Read
paths and clock layers come from the final databases of the clean build of
8d84780 for release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Top die
     - 2,645.00 x 1,863.20 um, 4,928,164 um\ :sup:`2`
     - 2,655.12 x 1,863.20 um, 4,947,020 um\ :sup:`2` (goal at most 4,950,000)
   * - Top placed cells; cell area; wire
     - 13,976; 190,919 um\ :sup:`2`; 1.375 m
     - 14,288; 195,750 um\ :sup:`2`; 1.382 m
   * - Strip placed cells; cell area; wire
     - 20,635; 227,641 um\ :sup:`2`; 0.557 m
     - 20,993; 231,638 um\ :sup:`2`; 0.560 m
   * - Spare cells (groups), strip; top; in use
     - none
     - 336 (24); 510 (34); 2 at the top
   * - Standard-cell utilization (``scripts/core_utilization.py``), top; strip
     - 15.3%; 56.0%
     - 15.4%; 56.9%
   * - Overflow after the repair route, after the antenna rounds, at the start of detailed routing
     - 0, 8, 4
     - 0, 7, 2
   * - Top sign-off
     - SIGNOFF PASS, 32 checks in a clean build of 8d84780
     - SIGNOFF PASS, 32 checks (``frozen`` included) on the ECO design; the base fails ``clocks`` alone (C24)
   * - Top setup at ss; hold at ff
     - +0.956; +0.198 ns
     - +0.864; +0.181 ns
   * - Strip setup at ss; hold at ff
     - +1.374; +0.080 ns
     - +1.347; +0.077 ns
   * - Flat setup at ss; hold at ff (joined SPEF)
     - +0.825; +0.080 ns
     - +0.730; +0.077 ns
   * - Clock insertion and skew across both levels, ss; ff
     - at most 4.493 ns, 0.718 ns; at most 1.667 ns, 0.245 ns
     - at most 4.719 ns, 0.753 ns; at most 1.706 ns, 0.260 ns
   * - ``vis_*`` flops at ss (limit 4.2 ns)
     - 3.774 to 3.854 ns
     - 4.128 to 4.142 ns
   * - Clock pin slew at tt
     - 118.7 ps
     - 113.9 ps
   * - Clock trunk and branch nets on met2; met1; runs over 14 um on either
     - 2,241 um; 1,186 um; 35
     - 1,961 um; 1,504 um; 25
   * - SRAM read nets with repair buffers, ``dout0``; ``dout1`` (buffers, longest chain)
     - 10 (49, 11); 17 (45, 9)
     - 6 (27, 8); 16 (25, 5)
   * - Worst SRAM read path at ss (estimate), ``dout0``; ``dout1``
     - +1.715 ns, station 4; +2.680 ns, station 7
     - +3.508 ns, station 4; +3.803 ns, station 7
   * - Top power; static IR, VPWR and VGND across both levels
     - 211.6 mW; 0.064% and 0.063%
     - 210.7 mW; 0.064% and 0.062%
   * - Smallest strip port-budget margins
     - ``dump_data`` setup +0.377 ns; ``down_out_`` hold +0.142 ns; ``core_rst_n`` hold +0.714 ns
     - ``up_in_`` setup 1.776 against 2.5 ns (+0.724); ``up_out_`` hold +0.159 ns; ``core_rst_n`` hold +0.097 ns over its 0.85 ns floor (``u_strip0``) and setup +0.740 ns (``u_strip1``), every strip's pin driven by ``buf_2`` or stronger (``runs/reports_7ba659b/port_budgets.rst``)

Open
----

- The base fails the sign-off's ``clocks`` check on C24's five clock pins;
  the ECO design, which is the release, passes it. Release 1.3.1 splits the
  leaf in the base.
- C23: five clock nets end off met3-met4 after the repair's and the antenna
  rounds' routes, ``clock_west_hub_out`` with 507 um of met1 and 394 um of
  met2 along the west band. Routed back, they left 14 to 35 overflowed
  gcells. Pending row ``core_clock_layers``.
- ``core_global_route_overflow``: detailed routing starts with 2 overflowed
  gcells, against 4 in release 1.2, and ends with 0 violations.
- C20: the SRAM read nets still carry buffer chains, fewer than in 1.2, and
  5 of the 16 station read ports are not back within 0.3 ns of release
  1.1's (``dout0`` of stations 4 and 5, ``dout1`` of stations 1, 6 and 7;
  ``runs/sram_read_chains.rst``). Pending row ``core_sram_read_paths``.
- The ``vis_*`` flops are at 4.128 to 4.142 ns at ss, 58 ps under their
  4.2 ns limit.
- Unchanged from 1.2: ``accumulator_adder_upper_bits``,
  ``sram_output_diffusion``, ``ring_bridge_ring_reset`` and
  ``correlator_cell_stream_resets``.

Release 1.2
===========

Release 1.2 gives area back at the top with the same RTL (frozen at 4307312),
the same strip and the same targets. The top's outline is now sized from what
crosses each SRAM channel and band (plan, Top outline), the two causes of
release 1.1's overflow are fixed where they arose, and the ``vis_*`` output
registers stand at their pins. Its figures come from "the build of
1e7440c": the strip of the build of 537e51a, whose views and layout are
unchanged, and the top built from its floorplan at ``THREADS=6`` to detailed
routing with the code of e3392b8 (in a clean build of 4174361), then through
both ECO rounds, its final stage, views, sign-off and checks with that of
1e7440c, which changes only the ECO rounds (``runs/release_build_12.rst``).
Release 1.2 is 8d84780, the commit that holds those views. A clean checkout
of it, with the lock beside it, ran ``make signoff THREADS=6`` without
``--record`` and passed at both levels inside make (strip 30 checks, top 32,
``lock``, ``rebuilt`` and ``record`` included), with the project's checks
passing, and ``signoff run --release`` on that build passed at both levels
(strip 30, top 32). Later commits change records, documents and the reason
text of one ``signoff/pending`` row, no build input.

A second clean build of the release's build inputs, a clean checkout of
f7d4e23 with the lock beside it, ran ``make signoff THREADS=6`` without
``--record``, alone on a 15-core machine. It exited 0 in 1 h 47 min, with
SIGNOFF PASS at both levels (strip 30 checks, top 32, ``lock``, ``rebuilt``
and ``record`` included) and the project's checks passing (20 scan chains of
1,068 to 1,069 flops, flushed; clocks; flat timing at both levels; IR split
0.064% and 0.063%). It reproduced every figure below, among them the strip's
+1.374 / +0.080 ns and 23.1 mW, and the top's 13,976 placed cells.

What changed from 1.1, and why
------------------------------

- Outline. Every SRAM channel was 60 um and both bands 180 um, set once. Each
  is now derived from the nets that cross it and the cells in it, with the
  demand read from the global routes of release 1.1 and of the new outline by
  ``scripts/channel_demand.py``. The edge channels are 35 um, the read and
  write channels 55, the west channel 35, the column gap 45, the west band 150
  and the east band 130. The die goes from 2,764.60 x 1,928.48 um to 2,645.00 x
  1,863.20 um, 7.6% less.
- Bands by connectivity (``flow/correlator_core/bands.tcl``). Cells wired to an
  SRAM pin, a strip pin or a port are anchored there, and the rest vote over
  their drivers and loads. Only the flops of five modules keep their band by
  name. The register bank's 72 station delay registers, which flattening names
  after the aligner input that they drive, now stand with the bank, and the
  fill counters with the framer, not in the northeast of the SRAM block.
- The SRAM channels' clock buffers stand in the gap between the columns,
  found from the macros' edges, instead of at the middle of the east column.
- The ``vis_*`` output registers join the north band, whose east end lies
  under their pins. In the east band they stood up to 480 um from their pins,
  and their clock branch came at 4.33 to 4.41 ns on global routes, over the
  4.2 ns that the output budget allows.
- The clock branches north and south of the stack take the registers beyond
  the stack's edges, and a band without registers gets no branch.
- The second ECO round puts the buffer for a net over a limit at the driving
  pin. At the instance's origin, the buffer on an SRAM's ``dout0[5]`` left
  91.9 fF on the macro pin against its 27.6 fF limit.
- The first ECO round puts delay cells in front of each strip's
  ``core_rst_n`` pin whose reset comes within 0.15 ns of the strip's floor
  (0.85 ns after its mean clock at ff, from the strip's constraints). With
  the reset synchronizer left free by the band rule and placed beside
  ``u_strip2``, that strip's reset came 0.046 ns under the floor in the build
  of d442f40; now every strip's reset has +0.714 to +0.876 ns of hold and
  +0.460 to +0.993 ns of setup margin.
- The floorplan check holds each pinned SRAM face to its own channel, and
  ``scripts/core_utilization.py`` measures the top's standard-cell
  utilization.

Figures
-------

Release 1.1's column is the build of 537e51a, release 1.2's the build of
1e7440c. The strip is the same in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Top die
     - 2,764.60 x 1,928.48 um, 5,331,476 um\ :sup:`2`
     - 2,645.00 x 1,863.20 um, 4,928,164 um\ :sup:`2` (goal at most 4,950,000)
   * - Top core
     - 2,746.20 x 1,906.72 um, 5,236,234 um\ :sup:`2`
     - 2,626.60 x 1,841.44 um, 4,836,726 um\ :sup:`2`
   * - Top rows; standard-cell utilization (``scripts/core_utilization.py``: logic and taps over the rows)
     - 1,809,968 um\ :sup:`2`; 12.4%
     - 1,410,460 um\ :sup:`2`; 15.3%
   * - Top placed cells; cell area; wire
     - 14,098; 193,602 um\ :sup:`2`; 1.408 m
     - 13,976; 190,919 um\ :sup:`2`; 1.375 m
   * - Overflowed gcells after the repair route, after the antenna rounds, at the start of detailed routing
     - 8, 3, 1
     - 0, 8, 4
   * - Top sign-off
     - SIGNOFF PASS, 31 checks, in a clean build; with ``--release``, 32
     - SIGNOFF PASS, 32 checks in a clean build of 8d84780 (``lock``, ``rebuilt`` and ``record`` included); with ``--release``, 32. The clean build of 4174361 failed ``rebuilt``, which 1e7440c fixes
   * - Top setup at ss; hold at ff
     - +0.458; +0.200 ns
     - +0.956; +0.198 ns
   * - Flat setup at ss; hold at ff (joined SPEF)
     - +0.458; +0.080 ns
     - +0.825; +0.080 ns
   * - Strip setup at ss; hold at ff
     - +1.374; +0.080 ns
     - +1.374; +0.080 ns
   * - Clock insertion and skew across both levels, ss; ff
     - at most 4.631 ns, 0.625 ns; at most 1.722 ns, 0.269 ns
     - at most 4.493 ns, 0.718 ns; at most 1.667 ns, 0.245 ns
   * - Second round's skew trim
     - acted: 0.805 ns before it
     - did not act: 0.662 ns before it, under its 0.75 ns threshold
   * - ``vis_*`` flops at ss
     - 4.071 to 4.092 ns
     - 3.774 to 3.854 ns
   * - Clock pin slew at tt; port registers from their mean
     - 149.2 ps; 0.168 ns
     - 118.7 ps; 0.418 ns
   * - Top power; static IR, VPWR and VGND across both levels
     - 211.8 mW; 0.057% and 0.061%
     - 211.6 mW; 0.064% and 0.063%
   * - SRAM ``dout1`` read path at ss (estimate)
     - +4.958 ns, station 6
     - +2.680 ns, station 7; 17 of 256 ``dout1`` nets carry repair buffers
   * - SRAM ``dout0`` read path at ss (estimate)
     - +5.083 ns, station 5
     - +1.715 ns, station 4: ``dout0[19]`` runs through 3 ``clkdlybuf4s15_1`` and 8 wire buffers (3.64 ns from pin to flop)
   * - Smallest strip port-budget margins
     - ``dump_shift`` setup 4.294 against 5.0 ns, ``up_out_`` hold +0.142 ns
     - ``dump_data`` setup 5.923 against 6.3 ns (+0.377); ``down_out_`` hold +0.142 ns; ``core_rst_n`` hold +0.714 ns (``u_strip2``) and setup +0.460 ns (``u_strip3``)
   * - Worst top path of release 1.1 (station 0 MBIST compare, ss)
     - +0.458 ns, from one register driving all eight aligners' compare
     - +2.141 ns in a flow session on the final SPEF (not a sign-off figure)
   * - Scan
     - 20 chains of 1,068 to 1,069 flops, flushed
     - 20 chains of 1,068 to 1,069 flops, flushed
   * - Mutants caught, all and control
     - core 29 of 30 and 20 of 20, strip 30 of 30 and 20 of 20
     - core 29 of 30 and 20 of 20, strip 30 of 30 and 20 of 20

Power split
-----------

The split of the 211.6 mW at the top and the 23.1 mW of a strip, at tt on
``test=workload,seed=1``, as the sign-off report of the clean build of
8d84780 gives it (its ``power`` figures). The top's macro share holds the
four strips and the eight SRAMs. Taking the strips at 4 x 23.1 mW leaves
about 89 mW to the SRAMs, on their Liberty.

.. list-table::
   :header-rows: 1

   * - Share
     - Top, own cells
     - Strip
   * - Clock network
     - 11.5 mW
     - 9.0 mW
   * - Sequential
     - 12.5 mW
     - 11.1 mW
   * - Combinational
     - 6.4 mW
     - 3.0 mW
   * - Macros
     - 181.3 mW (strips 92.5, SRAMs about 89)
     - none
   * - Total
     - 211.6 mW
     - 23.1 mW

Open
----

- ``core_global_route_overflow``: detailed routing starts with 4 overflowed
  gcells, in the east band beside u_strip0's dump pins. Release 1.1's two
  causes are fixed; the east band, 130 um, runs at 96% of its tracks at its
  busiest cut. Detailed routing ends with 0 violations. A 140 um band left 1
  gcell but made the clock 0.5 ns later on global routes, since the clock
  trunk's run north went onto met2: the router's congestion iterations drop
  the clock layer range of the nets that they route again (review row C23).
  With those nets routed again (trial E3) the clock came back to within
  0.12 ns of the release build's on global routes, and 1 gcell stayed among
  the ``vis_*`` registers; spreading their pins (trial E4) moved the
  placement and the overflow into an SRAM channel. On this outline a gcell
  or two runs over by one track wherever the placement loads most, and the
  area goal leaves about 3,000 um\ :sup:`2` beyond the 140 um band
  (``runs/core_outline.rst``). The best figure of these attempts is 1 gcell.
- The read channel of SRAM rows 0-1 runs at 94% of its tracks at its busiest
  cut, over the plan's 90% aim.
- The reset floor's delay cells (``dlygate4sd3_1``) drive the strips'
  ``core_rst_n`` pins, about half as strong as the ``buf_2`` that the strip's
  constraints assume for that pin. Sign-off times the strip view at the real
  slew and flat timing passes; the next build puts a ``buf_2`` or stronger
  after the delays (review row C21).
- 17 of the 256 ``dout1`` nets carry repair buffers between the macro pin and
  the capture flop (5 in release 1.1): the global route stage's repair
  buffered their detoured global routes in the read channels. The worst
  ``dout1`` read path at ss is +2.680 ns (estimate), 2.28 ns less than in
  release 1.1. The worst ``dout0`` path, +1.715 ns at station 4 against
  +5.083 ns, has a chain of the same kind (3 delay and 8 wire buffers); it
  was found in the reports after the release build.
- Unchanged from 1.1: ``accumulator_adder_upper_bits``,
  ``sram_output_diffusion``, ``ring_bridge_ring_reset`` and
  ``correlator_cell_stream_resets``.


Release 1.1
===========

Release 1.1 of Bellinghamite-XC is commit 6912f45, and it stays buildable from
that commit. Its top outline is superseded by release 1.2's. Its
build inputs are those of 537e51a, and its figures come from "the build of
537e51a": two clean checkouts of 537e51a, each built with ``make signoff
THREADS=6 SIGNOFF_ARGS=--record`` side by side with an empty HOME. Both gave
SIGNOFF PASS at both levels inside make, ``rebuilt`` included, and passed the
project's checks, and the two gave the same design at every stage and the
same views byte for byte (``runs/build_repeat.rst``). ``signoff run --release`` passed on both levels
of the first. The core views committed at 537e51a came from a run of the same
ECO code on the build of 2a54de0 (``runs/eco_round2.rst``); the two clean
builds wrote views equal to them. The release commit adds only records,
documents and ``runs/signoff.csv`` from the first build.

After the release, a clean checkout of the release commit 6912f45 ran ``make
signoff THREADS=6`` without ``--record`` and with no lock present, alone on a
15-core machine. It exited 0 in 1 h 55 min with SIGNOFF PASS at both levels
(strip 29 checks, core 31), ``rebuilt`` and ``record`` included, so the
figures matched ``runs/signoff.csv``. The ``lock`` check had nothing to judge
there. The project's checks passed (scan, clocks, flat timing and the IR
split), and every figure equalled the one given below: core +0.458 / +0.200
ns, skew 0.625 ns, 149.2 ps, 211.8 mW and 14,098 placed cells, strip +1.374 /
+0.080 ns.

What changed from 1.0, and why
------------------------------

- A build that repeats. A clean build of 6bf6398 failed the core's rebuilt
  check, since the ECO round's detailed route changed with the environment
  that its session was started with. The route now runs in a session of its
  own, every openroad session starts in a fixed environment, and the port
  delays count from a reference register by name, which a few ps cannot change
  (``runs/build_repeat.rst``).
- Flat parasitics joined at the strip pins. Every flat session reads one SPEF
  in which each net across a strip pin is one network, and stops on a
  partially annotated driver (``runs/flat_parasitics.rst``).
- Strip port budgets split from one cycle on the top's use, each share with a
  stated margin, and each input group's driver and output group's load taken
  from the top (doc/integration.rst).
- Overflow after the antenna rounds: the global route stage routes the nets of
  each overflowed gcell again, up to three passes.
- ECO rounds: the placement check after legalization reads tie cells without
  their padding, and a second round on the first round's routes puts a
  ``buf_8`` beside the driver of a net still over a limit, trims the clock
  skew with one delay at the earliest branch, and repairs slew, capacitance,
  setup and hold (``runs/eco_round2.rst``).
- The bench run ``test=extremes,seed=12`` at both levels takes every cross
  sum to both its extremes (``runs/accumulator_extremes.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (build of 54527d1)
     - Release 1.1 (build of 537e51a)
   * - Strip sign-off
     - SIGNOFF PASS, 29 checks; with ``--release``
     - SIGNOFF PASS inside ``make signoff``, 29 checks, ``rebuilt`` included; with ``--release``, 30
   * - Strip setup at ss; hold at ff
     - +1.516; +0.071 ns
     - +1.374; +0.080 ns
   * - Strip clock skew; clock pin slew; power; placed cells
     - 0.352 ns; 93.1 ps; 22.8 mW; 20,632
     - 0.285 ns; 91.8 ps; 23.1 mW; 20,635
   * - Top sign-off
     - SIGNOFF PASS, 31 checks; with ``--release``
     - SIGNOFF PASS inside ``make signoff``, 31 checks, ``rebuilt`` included; with ``--release``, 32
   * - Top setup at ss; hold at ff
     - +0.914; +0.186 ns
     - +0.458; +0.200 ns
   * - Top clock pin slew at tt; port registers from their mean
     - 148.7 ps; 0.369 ns
     - 149.2 ps; 0.168 ns
   * - Top power; placed cells; cell area; wire
     - 211.1 mW; 13,973; 193,790 um2; 1.414 m
     - 211.8 mW; 14,098; 193,602 um2; 1.408 m
   * - Clock insertion and skew across both levels, ss; ff
     - at most 4.514 ns, 0.687 ns; at most 1.666 ns, 0.250 ns
     - at most 4.631 ns, 0.625 ns; at most 1.722 ns, 0.269 ns
   * - ``vis_*`` flops at ss
     - 3.827 to 3.841 ns
     - 4.071 to 4.092 ns
   * - Flat timing, worst setup at ss; hold at ff
     - +0.838; +0.071 ns, each level's SPEF on its own
     - +0.458; +0.080 ns, joined SPEF
   * - Partially annotated drivers in a flat session
     - 1,102
     - 0
   * - Strip port groups over their budget
     - 9 of 11 (setup)
     - none, setup and hold, every mode (smallest margins: ``dump_shift`` setup 4.294 against 5.0 ns, ``up_out_`` hold +0.142 ns)
   * - Overflow at the start of detailed routing
     - 4 units
     - 1 overflowed gcell (8 after the repair route, 3 after the antenna rounds)
   * - Static IR, VPWR and VGND
     - 0.056%; 0.060%
     - 0.057% (VPWR) and 0.061% (VGND)
   * - Scan
     - 20 chains of 1,068 to 1,069 flops, flushed
     - 20 chains of 1,068 to 1,069 flops, flushed
   * - SRAM ``dout1`` read path at ss (estimate)
     - +4.693 ns, station 6
     - +4.958 ns, station 6
   * - Mutants caught, all and control
     - core 29 of 30 and 20 of 20, strip 30 of 30 and 20 of 20
     - core 29 of 30 and 20 of 20, strip 30 of 30 and 20 of 20
   * - Two clean builds of one commit
     - not run; a clean build of 6bf6398 failed ``rebuilt``
     - two clean builds of 537e51a: the same design at every stage, the views equal byte for byte

Open
----

Each is a row of ``signoff/pending``, where the row gives its figures and
attempts.

- ``core_global_route_overflow``: detailed routing starts with 1 overflowed gcell,
  in the channel between the SRAM rows, where the antenna rounds left 3 and
  the reroute passes took them to 1. Detailed routing ends with 0 violations.
- ``accumulator_adder_upper_bits``: a turn back across 2\ :sup:`18` of a half
  sum is not made in every cell, so a mutant that needs one can survive; a
  table of 15 full-length blocks would make it, for about 16 s more of bench.
- ``sram_output_diffusion``: the SRAM abstract's output diffusion is a lower
  bound taken from the standard cells, not measured from the macro.
- ``ring_bridge_ring_reset`` and ``correlator_cell_stream_resets``: mutants
  that no port can show.

The clean build of the release commit without ``--record``, described above,
ran after the release.

Release 1.0
===========

Release 1.0 of Bellinghamite-XC is commit f069ad1, which brings these notes
with the records of the build of 54527d1. It holds the
``correlator_core`` block, with four copies of the ``correlator_strip``
partition and eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, in sky130hd at
80 MHz, laid out and run through sign-off at both levels. The figures below come
from the build of 54527d1: ``make signoff`` from a clean checkout of 54527d1
(``runs/core_build_54527d1.rst``), with the core's views from that build committed at
558dc08 before its sign-off run, and the release bars from ``signoff run
--release`` on that build's databases. The release commit differs from 54527d1 in
records, the committed views, ``signoff/pending`` and db7abc8, a fix to the
top's scan stitching that leaves this build's scan stage the same byte for byte.
An earlier 1.0, c4bbc2f, took its figures from a checkout that had been taken
on across two commits; this release replaces it, and its figures are within a
few ps of c4bbc2f's.

A clean build of 6bf6398 fails the core's rebuilt check
--------------------------------------------------------

6bf6398 is release 1.0 with README and pending-row edits only. A clean
checkout of it, built with ``make signoff THREADS=6`` on a machine of the same
kind with no other job running, gave these figures:

.. list-table::
   :header-rows: 1

   * -
     - Committed (build of 54527d1)
     - Clean build of 6bf6398
   * - Top setup at ss; hold at ff
     - +0.914; +0.186 ns
     - +0.917; +0.185 ns
   * - Placed cells
     - 13,973
     - 13,975
   * - Overflowed gcells at the start of detailed routing
     - 4
     - 4

The strip gave SIGNOFF PASS and views equal to the committed ones. The core
gave SIGNOFF FAIL on ``rebuilt`` alone: its Liberty views differed in 16 to 28
entries (``vis_data[44]`` cell_rise at ss 5.230 ns built against 5.116 ns
committed), and its three SDC views in the register that the port delays
reference (``u_feeder.g_row[7].a_data[16]_reg/CLK`` built against
``u_feeder.g_row[3].a_data[2]_reg/CLK`` committed). Release 1.0 therefore
fails its own ``make signoff``, and the statement that its top's build repeats
from a clean start is withdrawn.

Status
------

Both levels give SIGNOFF PASS: ``correlator_core`` with 31 checks passed and
``correlator_strip`` with 29, and both with ``--release``. The project's own
checks across both levels pass: clock insertion (at most 4.514 ns at ss) and
skew (0.687 ns at ss, 0.250 ns at ff), the ``vis_*`` bound (3.827 to 3.841 ns at
ss), scan flush and lengths (20 chains of 1,068 to 1,069 flops), flat timing in
every mode at ss and ff, and the IR split (0.056% and 0.060% of 3%).

What is in 1.0
--------------

- The RTL, frozen at 4307312, with the reference model, the self-checking
  bench, its mutant draws and coverage (``rtl/``, ``model/``, ``tb/``).
- The constraints of the ``func``, ``shift`` and ``mbist`` modes for both levels
  (``constraints/``).
- The flow that builds both levels from synthesis to GDS, one make target per
  stage, and the project's own checks with their bad-input tests (``flow/``,
  ``scripts/``, ``tests/``).
- The hand-off views of both levels (``views/``) and the documents listed under
  "Hand-off" below.
- The run records and their pictures (``runs/``).

Building
--------

From a clean checkout, with the tools that the README lists::

   make signoff THREADS=6 SIGNOFF_ARGS=--record

builds the strip to GDS with its views and sign-off run, then the top, its
views and sign-off run, then the project's checks across both levels. The
thread count is pinned, since the routers' results repeat only at a fixed
count. For 54527d1 it took 2 h 54 min to the core's first sign-off run, with
another build beside it. Should the core's views come out apart from the
committed ones, as those of 54527d1 did from the views of the build of
886318c, the core's sign-off fails its rebuilt check and make stops. In that case ``make handoff`` copies
the new views into ``views/``; once they are committed::

   signoff run signoff/correlator_core.toml
   make project-checks

sign off the core and run the project's checks, as the build of 54527d1 did.
Then::

   make scan-table
   make timing-reports REPORT_DIR=runs/reports_COMMIT

write the scan chain table and the timing reports. ``signoff run --release``
on each level's configuration gives the release bars.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Measured (build of 54527d1)
   * - Top setup at ss; hold at ff, every mode
     - met
     - +0.914 ns; +0.186 ns
   * - Strip setup at ss; hold at ff
     - met
     - +1.516 ns; +0.071 ns
   * - Clock pin slew at tt
     - at most 150 ps
     - 148.7 ps
   * - Registers on port paths from their mean
     - within 0.5 ns
     - 0.369 ns at ss
   * - Slew, capacitance, antennas, drc, lvs
     - clean
     - clean at both levels, strips and SRAMs as black boxes at the top
   * - Power at tt on ``test=workload,seed=1``
     - (figure)
     - 211.1 mW, the strips at 22.8 mW each
   * - Complex MACs per cycle; last visibility after last sample; MBIST
     - 136; at most 180 cycles; at most 4,000 cycles
     - 136; 157 cycles; 2,566 cycles

The records are ``runs/core_build_54527d1.rst`` and ``runs/signoff.csv``; the paths and
reports are in ``runs/reports_54527d1/``.

Open items
----------

Each is a row of ``signoff/pending``, the project's one list of open items,
where the row gives its attempts.

- Global route overflow before detailed routing: the top's antenna rounds end
  with 4 overflowed gcells; the router's report names one, in the east band
  beside the collector. Detailed routing reaches 0 violations
  (``core_global_route_overflow``).
- The strip's port budgets: the top uses more than the strip's setup budgets
  on 9 of 11 port groups, by up to 4.7 ns on the stream outputs; flat timing
  passes there (``strip_port_budgets``). Budgets set from the top's use are on
  the branch ``budgets``, and its build passes sign-off at both levels
  (``runs/strip_budgets.rst``); they change the strip, so they wait for a
  release of their own, built from a clean checkout.
- Flat timing and the clock check read each level's SPEF on its own, so the
  part of a net beyond a strip pin has no wire, optimistic by about 0.3 ns at
  ss on a strip output with 97 fF beyond it (``flat_timing_boundary_parasitics``).
- The SRAM abstract's output diffusion is a lower bound taken from the
  standard cells (``sram_output_diffusion``); it errs to the safe side as long
  as the macro's output drivers are no smaller than the smallest standard-cell
  output.
- Three kinds of mutant that no port can show (``ring_bridge_ring_reset``,
  ``correlator_cell_stream_resets``, ``accumulator_adder_upper_bits``).
- The builds of 886318c and 54527d1 came out 0.003 ns apart in setup. The build
  of 54527d1 equals trial v16 to the ps, so the ECO round repeats from a clean
  start; why the build of 886318c, taken on across commits, differed was not
  found. No rebuild of the release commit has run.

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Where
     - Built by
   * - Partition abstract (LEF with antenna values) and Liberty at ss, tt, ff
     - ``views/correlator_strip/``
     - ``make handoff``
   * - Partition budgets against the top's use
     - ``doc/integration.rst``, ``runs/reports_54527d1/port_budgets.rst``
     - ``make port-budgets``
   * - Core abstract, Liberty at ss, tt, ff, constraints per mode
     - ``views/correlator_core/``
     - ``make handoff``
   * - Core netlist, SPEF per corner, GDS with the strips and SRAMs merged
     - ``build/correlator_core/`` (build outputs, sizes in ``doc/handoff.rst``)
     - ``make final BLOCK=correlator_core``, checked by ``make check-gds``
   * - Flat timing across both levels, every mode at ss and ff
     - ``runs/reports_54527d1/flat_timing_record.rst``
     - ``make flat-timing-record``
   * - SRAM read path by station (estimate)
     - ``runs/reports_54527d1/sram_read_paths.rst``
     - ``make sram-read-paths``
   * - Scan and MBIST description, chain table
     - ``doc/test.rst``, ``doc/scan_chains.rst``
     - ``make scan-table``
   * - Hand-off and integration notes
     - ``doc/handoff.rst``, ``doc/integration.rst``, ``doc/interface.rst``
     - written for this release

Every figure that passes through an SRAM is an estimate, since the SRAM models
are typical-only: the read path, the macro clock pins, IR at 8 mW a macro, the
MBIST timing at speed and the Liberty arcs through the macro.
