Release 1.5 build: antennas across the strip edge
=================================================

Release 1.5 changes how the strip's abstract states its antenna values and
adds an antenna check of the top with the strips laid in
(``antenna_flat.rst``). The RTL (frozen at 4307312), the bench, the limits,
the constraints and the top's floorplan are release 1.4's. The strip's
layout is release 1.4's byte for byte; its abstract changes, and the top
was built again from synthesis on it.

Every build here ran at ``THREADS=6`` in a clean clone with an empty HOME
and the lock beside it.

The development build of 43e462e
--------------------------------

A clean clone of c83606e built the strip to its views and GDS (``make
final final-views route-image``, ``make handoff-strip``) and the top to its
global route stage, which stopped with ODB-0372: an overflow pass took a
spare cell's dont_touch tie net, ``spare_g002_lo``. The same checkout then
took the later commits: 7f4d352 (the overflow passes release a dont_touch
net while they disconnect it) let the top run through both ECO rounds to
its base; the metal-only stage then needed two more changes, below, and
43e462e carries the last. The strip's stages were not run again: none of
the later commits changes an input of theirs. ``make handoff`` copied both
levels' views into ``views/``, and both sign-off runs took ``--record``.

Strip
~~~~~

SIGNOFF PASS, 29 checks (``--record``), with the figures of release 1.4:
setup +0.446 ns at ss, hold +0.070 ns at ff, 23.22 mW. The strip's final
DEF is byte-identical to that of the clean build of 99f9836. Only the
abstract differs from release 1.4's: 388 of the 398 signal pins state a
value, 160 inputs state a reduced gate area (10 at the floor) and 9
outputs state no diffusion.

Top, to its base
~~~~~~~~~~~~~~~~

With the new abstract the global route stage's antenna rounds found 680
violations before the first round (659 on release 1.4's abstract) and put in
1,569 diodes and 289 jumpers (1,438 and 287). Overflow was 0 after the
repair route and 8 after the antenna rounds, and the three overflow passes
left 6 (met3 4, met4 2, 1 track over at most in any gcell), west of the
SRAMs of stations 2 and 4 (x 179 to 214 um, y 904 to 938 um). Release 1.4
started detailed routing with 1. Detailed routing ended with 0 violations,
and the route stage's antenna check with 0 nets after one round of 33
diodes.

Metal-only ECO
~~~~~~~~~~~~~~

The change list of release 1.4 applied to the new base (every named net
and cell was there). Its route, with every other net held, left two met1
spacing violations beside the spares that ``reset_driver1`` and
``reset_driver3`` take, between their groups' tie nets and two held nets:
``spare_g020_lo`` with ``net2839`` at (1135.9, 1061.8) and
``spare_g023_lo`` with ``net6160`` at (1363.6, 199.9). Two other ways
were tried:

- Releasing a held net named in the violations and routing again in the
  same session stopped with DRT-0053 (the router had no net for it).
- Routing with the changed nets every net with met1 within 2 um of a
  changed net's pin (92 nets) left a new violation between one of those
  (``_1360_``) and a held net (``net2908``).

The change list now names the two nets to route again (``route net2839``,
``route net6160``, a statement of 43e462e, which stops on a missing or a
clock net). The stage then routed 15 nets with 0 violations and no antenna
break, and took no cell out of place.

Top sign-off and checks
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Top figure
     - Release 1.4 (build of bafacd5)
     - Development build of 43e462e
   * - Sign-off of the ECO design
     - SIGNOFF PASS, 32 checks (``--record``)
     - SIGNOFF PASS, 32 checks (``--record``), ``frozen`` and ``levels`` included
   * - Setup at ss; hold at ff; hold at ss
     - +0.756; +0.200; +0.455 ns
     - +0.793; +0.200; +0.358 ns
   * - Placed cells; cell area
     - 14,478; 197,393 um\ :sup:`2`
     - 14,980; 198,625 um\ :sup:`2`
   * - Power at tt
     - 212.2 mW
     - 212.3 mW
   * - Clock slew at tt; port skew
     - 108.8 ps; 0.290 ns
     - 109.4 ps; 0.309 ns
   * - Standard-cell utilization
     - 15.5%
     - 15.6%
   * - Flat antenna check, 5% below the limits
     - (not run; 99f9836's layout fails it, ``antenna_flat.rst``)
     - PASS, 0 nets over (1,226 nets joined across strip pins)
   * - ``check-clocks`` at ss: insertion, skew
     - 4.579, 0.644 ns
     - 4.578, 0.663 ns
   * - ``check-clocks`` at ff: insertion, skew
     - 1.705, 0.230 ns
     - 1.706, 0.237 ns
   * - ``vis_*`` output flops at ss
     - 3.935 to 3.952 ns
     - 3.915 to 3.932 ns
   * - Port budgets
     - 0 groups over; ``core_rst_n`` setup +0.537, hold +0.634 over its floor; ``up_out_`` hold +0.140 ns
     - 0 groups over; ``core_rst_n`` setup +0.452, hold +0.658 over its floor; ``up_out_`` hold +0.141 ns
   * - SRAM read paths at ss: worst setup ``dout1``, ``dout0``; hold against the output hold arc
     - +2.721 (station 7), +4.216 ns (station 4); +0.455 ns
     - +2.860 (station 7), +4.230 ns (station 4); +0.358 ns (``dout1``, station 7), +0.709 ns at ff
   * - Clock trunk and branch nets on met1, met2; runs over 14 um
     - 1,153, 1,953 um; 31
     - 998, 1,790 um; 24
   * - Overflow after the repair route, after the antenna rounds, at the start of detailed routing
     - 0, 1, 1
     - 0, 8, 6

The hold at ss is set by the SRAM output hold arc at station 7's ``dout1``,
whose capture flops' clock comes 0.581 ns after the macro's at ss; at the
other stations the skew is 0.397 to 0.481 ns (``dout1``). The figures of ``check-ir``, ``flat-timing`` and ``check-metal-eco``
are in the table below the clean build.

Project checks of the development build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make project-checks`` on the development build:

- ``check-scan``: PASS at both levels (strip 5 chains of 919 flops, top 20
  chains of 1,068 to 1,069 flops, each flushed).
- ``check-clocks``: PASS, figures in the table above.
- ``flat-timing``: PASS, setup +0.700 ns at ss (``vis_ready`` to
  ``vis_baseline[2]_reg``), hold +0.070 ns at ff (inside ``u_strip2``) and
  +0.358 ns at ss (station 7's ``dout1[16]``), in ``func``, ``shift`` and
  ``mbist``.
- ``check-metal-eco``: PASS; DEF comparison with 0 cells added, removed or
  moved, 17 nets rerouted and 15 reconnected, all in the stage's list;
  base-layer check over 37,497,625 shapes.
- ``check-ir``: PASS, 0.0643% (VPWR) and 0.0634% (VGND) across both levels.
- ``check-antennas-flat``: PASS, 0 nets over.

The clean build of 406a1b5
--------------------------

A clean clone of 43e462e ran the layout targets of ``make signoff`` at
``THREADS=6`` with the lock beside it and an empty HOME (``make final
final-views route-image`` and ``make handoff-strip`` for the strip, ``make
final`` with the base's GDS, the clock report and the route picture for
the top, ``make handoff-core``), in 1 h 12 min. Its top ``1_synth.v``,
``5_1_grt.guide``, ``6_base.def``, ``6_final.def`` and ``6_final.v``, the
strip's final DEF and netlist, both abstracts and the core's slow Liberty
view are byte-identical to the development build's, and so are the three
SPEF files apart from their date lines.

The checkout then moved to 406a1b5, whose changes against 43e462e are the
committed views, the sign-off record, run records and the spare table, and
ran ``make signoff THREADS=6`` without ``--record``. Make rebuilt nothing.
It exited 0 in 47 min 22 s:

- strip: SIGNOFF PASS, 30 checks (``lock``, ``rebuilt`` and ``record``
  included);
- top: SIGNOFF PASS, 33 checks (``lock``, ``rebuilt``, ``record``,
  ``frozen`` and ``levels`` included);
- project checks: ``check-scan``, ``check-clocks``, ``flat-timing``,
  ``check-metal-eco`` (base-layer check and DEF comparison), ``check-ir``
  and ``check-antennas-flat`` (0 nets over) pass.

``signoff run --release`` on the same build, each level with its own
``--out``: SIGNOFF PASS, strip 30 checks and top 33.
