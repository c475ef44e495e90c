Top build that repeats
======================

A clean checkout of 6bf6398 (release 1.0 with README and pending-row edits),
built with ``make signoff THREADS=6``, failed the core's ``rebuilt`` check: its
top came out at +0.917 ns setup at ss against the committed +0.914 ns, and its
Liberty and SDC views differed from the committed ones. The figures of all
builds and trials so far fall into two sets, +0.914 ns (trial v16, the build
of 54527d1) and +0.917 ns (the build of 886318c, the clean build of 6bf6398).

Where the builds part
---------------------

We compared the top's stage outputs of the build of 886318c and the build of
54527d1 in order. Both ran at THREADS=6, and the flow files that the top's
stages read are the same in both commits.

.. list-table::
   :header-rows: 1

   * - Stage output
     - Compared as
     - Result
   * - ``1_synth.v``, ``2_floorplan.odb``, ``3_1_global_place.odb``
     - bytes
     - equal
   * - ``3_place.def``
     - text
     - 4 flops mirrored in one build and not the other (``u_feeder.g_row[3].b_data[12]_reg`` S against FS)
   * - ``4_1_scan.odb``, ``4_cts.odb``, ``5_1_grt.guide``
     - bytes
     - equal
   * - ``5_1_grt.odb``, ``5_route.odb``
     - DEF written from each
     - equal
   * - ``5_route_slow.spef``, ``5_route_fast.spef``
     - text without the date
     - equal
   * - ``logs/5_2_eco.log``
     - text
     - equal up to the ECO round's detailed route, apart from run times
   * - ECO round's detailed route
     - log
     - second track assignment pass 5,994 against 6,003 vertical wires; 2,846 against 2,821 violations after the first iteration

So the first stage that differs is the ECO round, and within it the detailed
route of the changed nets. The mirrored flops at placement are made equal by
the scan stage and change nothing after it.

What moves the ECO round's route
--------------------------------

We ran the ECO round again on the routed database of the build of 54527d1
(its ``5_route.odb`` and extraction), at THREADS=6, in copies of a checkout of
54527d1:

.. list-table::
   :header-rows: 1

   * - Run
     - Started with
     - Track assignment, second pass (vertical wires)
   * - The build of 54527d1, inside ``make signoff``
     - make's environment
     - 6,003
   * - The build of 886318c, inside ``make``
     - make's environment
     - 5,994
   * - C1 on 54527d1's database and B1 on 886318c's, side by side
     - one shell environment
     - 5,986 and 5,986
   * - C2 on 54527d1's database, later, beside E1
     - the same shell environment
     - 5,986
   * - E1 on 54527d1's database, beside C2
     - the same, and one more variable of 3,000 bytes
     - 6,003

The round gives the same route from either build's database, at any time and
beside any other job, as long as its environment is the same, and another
route when only the environment changes. Load, run time and the thread
schedule do not move it. The ECO round's session creates, destroys and moves
many objects before its detailed route, and we take it that the environment's
size changes where later objects land in memory and the router's order
follows that; the router's code was not read to confirm it.

The detailed route was then run in a session of its own, started from the
ECO round's database saved just before it (``5_2_eco_global.odb`` of a run
of the ECO round on the same database), at THREADS=4, three times side by
side:

.. list-table::
   :header-rows: 1

   * - Run
     - Started with
     - Violations after each iteration of the first pass
   * - D1
     - a fixed environment (``env -i``)
     - 2,855, 704, 516, 172, 142, 68, 53, 7, 4, 0
   * - D2
     - the same, from a checkout path 48 characters longer
     - the same
   * - D3
     - the same, and one more variable of 3,000 bytes
     - the same

The three wrote the same ``5_2_eco.odb`` byte for byte after their antenna
rounds and fill.

Fix
---

- The ECO round (``flow/correlator_core/eco.tcl``) now ends by saving
  ``5_2_eco_global.odb``, and its detailed route, antenna rounds and fill run
  in a session of their own (``flow/correlator_core/eco_route.tcl``).
- Every openroad session of the flow starts in a fixed environment
  (``flow/lib/openroad.sh``): the flow's own variables and fixed values for
  the rest. The working directory stays the caller's.
- The port delays of both levels count from a reference register chosen by
  name among those within 0.5% of the mean arrival at every corner
  (``constraints/port_reference.tcl``), not the register nearest the mean,
  which another register a fraction of a ps closer replaces.

Two clean builds: 2a54de0 and 6f0fece
-------------------------------------

A clean clone of 2a54de0 (the build of 2a54de0, ``core_build.rst``) and a clean
clone of 6f0fece, which adds to it only the ECO round's placement check fix
(fa2c9cd) and the strip's views, ran side by side at THREADS=6, each beside
the other and beside other jobs, with an empty HOME:

.. list-table::
   :header-rows: 1

   * - Output
     - Compared as
     - Result
   * - Strip ``5_route.odb``, ``6_final.odb``
     - bytes
     - equal
   * - Strip views
     - the sign-off's rebuilt check, inside ``make signoff`` of 6f0fece
     - equal (SIGNOFF PASS, 30 checks)
   * - Top ``1_synth.v`` to ``5_1_grt.odb``, ``5_1_grt.guide``
     - bytes
     - equal
   * - Top ``5_route.odb``
     - bytes
     - equal
   * - Top ``5_route_slow.spef``
     - text without the date
     - equal
   * - Top ``5_2_eco.odb``, after the first ECO round and its route
     - bytes
     - equal
   * - Core views after the first ECO round (LEF, Liberty at ss, tt and ff, SDC of three modes)
     - bytes, against those of the first build committed at 912513d
     - equal

The first build ran its first ECO round in its checkout brought to fa2c9cd,
the code that the second build ran, and both wrote the same database. Its
second ECO round (b6841ac) has no counterpart in the second build, so the
views compared are those after the first round.

Two clean builds of 4ed3bdf, stopped at the top
------------------------------------------------

Two clean clones of 4ed3bdf (the buffer beside ``_1360_``'s driver and the
core views from its run, ``eco_round2.rst``) started ``make signoff THREADS=6
SIGNOFF_ARGS=--record`` side by side at 14:49 with an empty HOME. Both strips
gave SIGNOFF PASS inside make (29 checks, ``rebuilt`` included); their
``5_route.odb`` and ``6_final.odb`` were equal byte for byte, and their
hand-off views equal to each other's and to the committed ones (their GDS
files differ in the header's date only). The run at d3ac3e4's code had by then
shown the clock check at 0.805 ns, so both builds were stopped at 16:01,
in the top's stages, and two clean builds of 537e51a started in their place.

Two clean builds of 537e51a
---------------------------

Two clean clones of 537e51a ran ``make signoff THREADS=6
SIGNOFF_ARGS=--record`` side by side from 16:02 with an empty HOME, beside a
CI run and, from 17:10, a global route study at THREADS=3. The first is the
release build (``release_build.rst``).

.. list-table::
   :header-rows: 1

   * - Output
     - Compared as
     - Result
   * - Strip ``5_route.odb``, ``6_final.odb``, ``6_final.v``
     - bytes
     - equal, and equal to those of the builds of 4ed3bdf
   * - Strip GDS
     - records
     - equal but for the dates in the library and structure headers
   * - Strip views
     - bytes, and the sign-off's rebuilt check inside make
     - equal to each other and to the committed ones
   * - Top ``1_synth.v`` to ``4_cts.odb``
     - bytes
     - equal, and equal to the build of 2a54de0
   * - Top ``5_1_grt.guide`` and the stage's log
     - bytes; text without run times
     - equal
   * - Top ``5_1_grt.odb``, ``5_route.odb``, ``5_2_eco.odb``
     - DEF written from each
     - equal, and equal to the build of 2a54de0 (the bytes differ, below)
   * - Top ``5_route_slow.spef``, ``5_route_fast.spef``
     - text without the date
     - equal, and equal to the build of 2a54de0
   * - Top ``6_final.odb``
     - DEF
     - equal, and equal to the run of 537e51a's round on the build of 2a54de0
   * - Top ``6_final.v`` and SPEF at ss, tt and ff
     - text without the date
     - equal
   * - Top GDS
     - records
     - equal but for the dates in the library and structure headers
   * - Core views (LEF, Liberty at three corners, SDC of three modes)
     - bytes, and the sign-off's rebuilt check inside make
     - equal to each other and to those committed at 537e51a

From the global route stage on, the two builds' ``.odb`` files differ in a
few bytes: 8 bytes of length at ``5_1_grt.odb``, and equal lengths but other
bytes at ``5_route.odb``. The text strings of ``5_1_grt.odb`` are equal, and
so are the DEF, the guides in database order, the netlist and the
extraction, so what differs is the order of objects inside the database, not
the design. The builds of 2a54de0 and 6f0fece had written these files equal
byte for byte. Every stage that reads them gave the same design in both
builds here.

Not done
--------

- The router's code was not read, so the cause inside it is inferred from the
  runs above.
- Only the ECO round's route was run in a changed environment. The earlier
  stages gave equal outputs in the two builds compared here, but they were
  not run with a deliberately changed environment.
