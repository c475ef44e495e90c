=============
Design review
=============

This table keeps the faults found in the plan, each with the case that shows it,
its fix and the test or run that covers it. R1 to R11 were found before any design
work. S1 to S4 were found later, by working cases through the fixed plan. Every fix
is written into the plan and the interface document. C1 to C10 are the closure
classes of the routed top at adb8017 and what its records showed, and C11 to
C24 what later builds showed, each with the run that closes it, the row in
``signoff/pending`` or the README's known weakness that keeps it open. V1 is a gap in the bench that a mutant
draw showed. F1 to F5 were found by a review of the release 1.2 outline, which
worked cases through the specification and the plan's floorplan, clocking and
power sections alone. A serious fault gives wrong
visibilities, a lost or corrupted register access, or a design that cannot meet a
target. A minor one is a gap in the plan with an obvious fix.

Bench runs are named as the sign-off names them, after their plusargs. Project
scripts are named by path, and layout runs by their record in ``runs/``. A run that
has not been made yet is marked "not run yet".

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After STATION_DELAY[0] goes from 0 to 300, or after MBIST, port 1 reads 100
       to 169 words that this run never wrote. They carry old valid and start bits
       (or all ones, or X), so a block opens on a stale start and 136 wrong
       visibilities leave as a normal block.
     - serious
     - The write pointer restarts at each rise of ``run``, and a fill counter holds
       valid and start at 0 until the run's own samples come through. Blocks open
       only when every station is filled.
     - ``test=delays,seed=3`` (a new run over words of the previous one, delays 0 to
       500), ``test=mbist,seed=5`` (enable after MBIST), ``test=reset_core,seed=8``
       (a new run after a core reset in mid-traffic). The bench's SRAM model starts
       from random contents, so stale words give wrong beats.
       ``tests/four_state/run.sh`` covers only unknown words (delays 300 and 500 from
       power-up), since a stale but known word is not visible to it at the ports.
   * - R2
     - A disable or an early start ends a block without ``last``. At W = 20 and
       29,127 samples of product 18, a disable at sample 20,000 carries 360,000
       into the next block, which wraps.
     - serious
     - Every early end still sends ``last`` with ``keep`` = 0, and the cell clears
       its accumulators on every ``last``.
     - ``test=framing,seed=4`` (early starts and a disable in mid-block at full
       scale, then the next blocks checked exactly), ``test=delays,seed=3``
       (full-scale blocks of MAX_BLOCK_LENGTH)
   * - R3
     - A ring reset alone drops the request and the core writes reset data to
       address 0 (CONTROL). A core reset alone replays the last transfer after
       release, and a write sent during core reset is performed after it.
     - serious
     - Either reset resets both halves of the bridge, each released in its own
       domain. During core reset the node answers 0x02 and starts no transfer.
       Each reset lasts at least 200 ns.
     - ``test=reset_core,seed=8``, ``test=reset_ring,seed=9``,
       ``test=reset_both,seed=10``, ``tests/ring/run.sh``
   * - R4
     - With its own top trunk per strip, the separate clock path between strips is
       about 1.8 ns at ff. OCV of 5% on each side costs 0.18 ns, and the 360
       flop-to-flop stream paths across each boundary miss hold by 0.05 ns at zero
       skew and by 0.3 to 0.4 ns at a usual skew.
     - serious
     - A spine splits late, with a tap beside each strip, and strip-to-strip skew is
       held to 0.1 ns. Each strip adds about 0.3 ns of hold delay at ff on its
       ``row_*``, ``down_in_*`` and ``up_in_*`` inputs, through their negative
       minimum input delay.
     - Flat timing across both levels on the routed top (``make flat-timing``,
       ``runs/core_signoff.rst``): every stream path between strips
       holds, the worst by +0.550 ns at ff and +1.816 ns at ss
       (``u_strip2/up_out_data[11]_reg`` to ``u_strip1``), each named in the
       script's report
   * - R5
     - The macro has pins on all four faces. A block flush with the core edge buries
       4 to 74 pins of each outer macro and puts a macro on the clock corner, and
       with channels the block needs 1,140 x 1,890 um, not 1,020 x 1,772 um.
     - serious
     - A 60 um channel on every pinned face, outer rows with their port-0 face
       outward, the clock pin in the block's west channel with no macro within
       60 um, and a die of about 2.8 x 1.9 mm.
     - ``scripts/check_floorplan.py`` on the placed top (orientation, keep-outs, pin
       sides), ``runs/core_place.rst``, and the top's global-route overflow,
       ``runs/core_congestion.rst``
   * - R6
     - With the aligners outside the SRAM block, about 1,030 wires must leave it
       through 680 to 850 tracks. The common write channel alone takes about 300
       wires through one mouth of about 264 tracks.
     - serious
     - Each aligner sits in the channels beside its own macro, so about 20 wires per
       station leave the block.
     - ``runs/core_congestion.rst`` (global-route congestion with the SRAM channels
       named), ``runs/core_place.rst``
   * - R7
     - The macro model drives ``dout1`` to X after every ``clk1`` edge without a
       read, so capture flops that load every cycle lose a word read once every
       three cycles.
     - minor
     - The capture flops are clocked through a gate that opens only in the cycle
       after a read, with nothing between the pin and D.
     - Every bench run with nonzero delays, such as ``test=delays,seed=3`` and
       ``test=backpressure,seed=2`` (the bench's model drives random data outside
       a read), and ``tests/four_state/run.sh`` with the kit's model
   * - R8
     - MBIST started during traffic reads all ones (valid, start, -3-3j) into the
       array and can complete a fabricated block.
     - minor
     - ``mbist_start`` is ignored while enable is set, and while MBIST runs the
       framer holds valid at 0 and ends an open block with ``keep`` = 0.
     - ``test=mbist,seed=5`` (``mbist_start`` during traffic is ignored and the
       blocks are checked)
   * - R9
     - The test pins had no timing budget.
     - minor
     - ``scan_in`` and ``scan_out`` get 40% of the ``core_clk`` period, 16 ns in
       ``shift``. ``mbist_start`` is asynchronous, through a ``sync_cell``, with its
       exception's reason written.
     - ``signoff run --early`` on the placed strip and top in every mode
       (``runs/strip_place.rst``, ``runs/core_place.rst``)
   * - R10
     - A top tree of about 2 ns cannot reach the east-band leaves, about 4.4 mm from
       the entry, or about 4.3 ns at ss.
     - minor
     - We plan about 4.5 ns of insertion everywhere and split the 0.8 ns of skew as
       0.3 ns top, 0.3 ns strip and 0.2 ns reserve.
     - ``make check-clocks`` on the routed top with its clock ECO
       (``runs/core_signoff.rst``, adb8017): insertion at most 4.620 ns at ss,
       within the cap; skew 0.892 ns, over the 0.8 ns cap and listed in
       ``signoff/pending``
   * - R11
     - A fast adder and scan flops give about 200,000 um\ :sup:`2` per strip, so the
       first outline starts near 57% rather than 50%.
     - minor
     - The outline is drawn from the synthesized, scan-inserted area at 50% and 4:1.
     - ``runs/cells.rst`` (cell count at first synthesis), ``runs/strip_place.rst``
       (outline and utilization, held by ``scripts/check_floorplan.py``)
   * - S1
     - A reset of one domain alone, asserted while the other domain takes a register
       write through the bridge, could change the request, address or data under
       it, so the write would be half performed.
     - serious
     - The bridge is four-phase. The other domain's reset enters each half through a
       ``sync_cell`` for assertion as well as release, and the held address and data
       have no reset.
     - ``test=reset_ring,seed=9`` and ``test=reset_core,seed=8`` (each reset swept
       over one register write), ``tests/ring/run.sh``
   * - S2
     - Four identical cores on one daisy-chained ring answer to the same addresses,
       so the ring master cannot tell them apart.
     - serious
     - Each frame carries a hop count. A node takes a frame whose count is 0, and
       otherwise lowers the count by one and passes the frame on.
     - ``tests/ring/run.sh`` (two nodes in series), ``test=registers,seed=7`` (frames
       with hop counts 1, 2, 0x80 and 0xFF pass with the count lowered)
   * - S3
     - At the planned 4.5 ns of insertion, 4.73 ns derated, the ``vis_*`` outputs
       keep 1.07 ns of their 5.8 ns at ss, counted from the ``core_clk`` port, and
       need about 1.1 ns.
     - serious
     - The rule is at most 4.2 ns of insertion at the ``vis_*`` output flops at
       ss, with those flops at their pins on the early side of the allowed skew.
       The top's first clock tree gives them their own leaves.
     - ``scripts/check_clocks.py`` on the routed top (``make check-clocks``,
       ``runs/core_signoff.rst``): the ``vis_*`` flops at 4.101 to 4.123 ns at
       ss after the clock ECO (adb8017), under the bound. Before it
       (6cb265c) they were at 3.484 ns, 0.64 ns before the top's mean, over
       the sign-off's 0.5 ns for port registers; the top's sign-off now
       passes that item.
   * - S4
     - CONTROL.enable written during MBIST could start a block on memory that the
       run never filled.
     - serious
     - ``run`` is enable and MBIST idle. Write pointers and fill counters restart
       when ``run`` rises, and the framer opens blocks only while ``run`` is set.
     - ``test=mbist,seed=5`` (enable written while MBIST runs, then blocks
       checked), ``tests/ring/run.sh`` (MBIST busy holds ``run`` low)
   * - C1
     - Clock pin slew at tt on the routed top (adb8017): 419 ps against 150 ps on
       515 of 3,255 pins, 512 of them SRAM read capture flops, each port's 32 driven
       by one clock gate along 200 um of the macro face. The SRAM clock pins had
       0.77 ns, on one buffer per half of the block routed round the macros.
     - serious
     - Each gate stands at the middle of its flops with a leaf buffer for every
       eight. The SRAM and gate branches are built by hand, one buffer per channel
       along the channel, and the block's other registers have one tree per channel.
     - ``signoff run`` (clocks check) on the closure trials, ``runs/core_closure.rst``:
       192 ps on 18 pins in v8b, all on one net that the tree builder hung above the
       leaves. 4bf61f6 gave such registers leaf buffers (trial v9); 03ce702 gives
       them copies of their tree buffer at the same depth, and trial v10 then read
       137.0 ps with no pin over 150 ps. The build of c3ca4c8 read 187.0 ps on 13
       pins of one net whose tree buffer stood 622 um from its registers; 1a28ebc
       also moves registers far from their buffer to a copy, and the build of
       886318c reads 148.7 ps with no pin over 150 ps at tt (``runs/core_build_886318c.rst``), as
       does the build of 54527d1 (``runs/core_build_54527d1.rst``). Closed.
   * - C2
     - Clock skew across both levels 0.892 ns at ss against 0.8 ns (adb8017), from
       an early MBIST flop of station 6 to a late flop of station 2, both in trees
       that ran round the SRAMs. The clock check stopped at its first failing corner.
     - serious
     - Trees per channel; balance on placement estimates only, then again on the
       extraction in the ECO round, with delays for early registers; the gate
       branch fed ahead of the trunk's first repeater. The check reads every corner.
     - ``scripts/check_clocks.py`` on trial v8b: 0.822 ns at ss, 0.276 ns at ff, the
       ``vis_*`` flops at 4.032 to 4.050 ns; ``tests/clocks/run.sh``. In v9 and v10
       the channel 3 branch came at 4.82 to 4.83 ns extracted before the ECO round;
       after it, v10 read 0.877 ns at ss with the collector's flops the latest,
       which the bands' group legalization had moved (612b507 removes it). The
       build of c3ca4c8 passed at 0.759 ns; trial v15 (1a28ebc) read 0.860 ns at ss, since
       the ECO round read the branches with the 1.05 late derate and balanced the
       top's branches about 0.2 ns short of the strips' registers. 886318c reads
       them with derates off, and the build of 886318c reads 0.689 ns at ss and
       0.251 ns at ff, the ``vis_*`` flops at 3.825 to 3.840 ns
       (``runs/core_build_886318c.rst``); the build of 54527d1 reads 0.687 ns and
       0.250 ns, the ``vis_*`` flops at 3.827 to 3.841 ns (``runs/core_build_54527d1.rst``). Closed.
   * - C3
     - 87 pins over the 1.5 ns slew limit and 6 over capacitance at ss (adb8017), on
       14 nets of small drivers loaded with up to 22 antenna diodes.
     - serious
     - Repair at global route to half of each limit, and the ECO round repairs to
       the same margins on the extracted wires.
     - ``signoff run`` (electrical check) on trial v8b: 34 slew and 4 capacitance
       misses at ss, the worst on a net whose diodes the ECO's repair had left 110
       to 130 um beyond its one gate (3.3 mm of route); 03ce702 removes such diodes,
       and trial v10 read 27 slew and 4 capacitance misses. With the bands' groups
       removed (612b507) the build of c3ca4c8 read 2 slew pins on one detoured net
       and none over capacitance, and the builds of 886318c and 54527d1 read no pin over either limit (``runs/core_build_54527d1.rst``). Closed.
   * - C4
     - The antenna rounds at global route ended with 11 overflowed gcells
       (6cb265c), so detailed routing started with overflow.
     - minor
     - The stage reads each route's overflow from the router's congestion table and
       stops if it is missing (34006d6), and reports the overflow that detailed
       routing starts with (2fc2a1c).
     - The router's tables in trials v7 and v8: no overflow; v9 19 and v10 20
       gcells, at the mouths of the channel between two strips, with detours that
       the ECO repairs. A full route (48) and a repair of the detours (GRT-0232)
       failed on v10, and blockages at the mouths (v11) failed. The build of
       7772b50 showed the cause, the detailed placer's legalization of each band's
       group as a whole (10,203 gcells); with the groups removed after global
       placement (612b507, trial v13) the repair route ends with 0 and the antenna
       rounds with 34 (build of c3ca4c8) and 4 (builds of 886318c and 54527d1; the
       router's report names one gcell, in the east band beside the collector).
       Detailed routing reaches 0 violations on each. The build of the strip's new
       budgets, with its top placed against the new strip views, ends them with 0
       (``runs/strip_budgets.rst``). Open (``core_global_route_overflow``).
   * - C5
     - The ECO round on the routed top did not converge: 422 buffers for the wire
       bound, 107 antenna nets, and 9,039 routing violations after 205 diodes.
     - serious
     - No wire bound on routed nets, only the changed nets routed again, at most two
       rounds of diodes, and the final stage reads the round's database.
     - ``runs/core_closure.rst`` (six attempts): in v8 and v8b detailed routing
       reaches 0 after the round and after each diode round; one antenna net and 3
       hold misses of up to 0.007 ns at ff remained in v8b. In v10, with the 0.2 ns
       hold margin of 03ce702 and the diode numbering of 7772b50, it converges in
       90 minutes, hold is met at +0.082 ns at ff, and 7 antenna nets remain. With
       the groups removed (612b507) the round of the builds of c3ca4c8, 886318c and 54527d1
       converges with no antenna net and no routing violation left, and the final
       stage reads it. Closed.
   * - C6
     - The SRAM half-cycle read path was only known at placement (+5.17 ns for
       station 6).
     - minor
     - ``scripts/sram_read_paths.py`` reports each station's ``dout1`` and ``dout0``
       paths at ss, tt and ff on the extracted top, marked as estimates.
     - ``make sram-read-paths`` on the routed top of adb8017
       (``runs/reports_adb8017/sram_read_paths.rst``): worst +5.632 ns at ss (station
       5), estimates. On the builds of 886318c and 54527d1
       (``runs/reports_54527d1/sram_read_paths.rst``): worst +4.696 ns and +4.693 ns at ss,
       station 6, estimates. Closed.
   * - C7
     - The flow's endpoint check counted an endpoint that no timed path reaches
       instead of failing, and the floorplan check called a stitched strip not
       stitched, since it read scan records that the flow never writes.
     - minor
     - The endpoint check fails on any unreached endpoint but the scan pins and
       outputs that stitching has not connected yet, named by stage. The floorplan
       check traces the chains through the database.
     - ``tests/endpoints/run.sh``, ``tests/floorplan/run.sh`` (each with bad inputs)
   * - C8
     - Hold margins: +0.071 ns at ff in the strip under its flow's 0.08 ns repair
       margin at the clock tree, and +0.007 ns at ff at the top.
     - minor
     - The ECO round repairs hold on the extracted top, to 0.1 ns at 4bf61f6 and to
       0.2 ns at 03ce702. The strip keeps its flow; the margin it reaches is recorded.
     - ``signoff run`` on the strip rebuilt at 8a241ac (+0.071 ns at ff, the 0.05 ns
       margin reached, the 0.08 ns one not) and on trial v8b (-0.007 ns at ff after
       a round to 0.1 ns) and trial v10 (+0.082 ns at ff after a round to 0.2 ns),
       ``runs/core_closure.rst``. The builds of c3ca4c8 and 886318c repair to 0.2 ns
       in the ECO round and read +0.192 ns and +0.185 ns (886318c) at ff at sign-off, and
       the build of 54527d1 +0.186 ns: the margin
       that the round aims at is not reached, and hold is met. The strip's figures
       are unchanged (+0.071 ns at ff). Closed.
   * - C9
     - The top that went to GDS was built at three commits.
     - minor
     - ``make signoff`` from a clean checkout of ed3dd77 builds both levels, their
       hand-off views and sign-off runs, and the project's checks.
     - ``runs/core_closure.rst`` (one build): at ed3dd77 the strip came out bit for
       bit with SIGNOFF PASS and the top stopped in global route; the builds of five
       later commits were stopped or not read, the last, of 7772b50, after its
       strip's SIGNOFF PASS and its top's repair route with 10,203 overflowed
       gcells (section "One build"). The builds of c3ca4c8 and 886318c went to
       their end, the second from a checkout of 1a28ebc taken on from the top's
       ECO round (``runs/core_build_886318c.rst``). The build of 54527d1 is a clean
       checkout of one commit; its make target stopped at the core's rebuilt
       check, since its core's views came out a few ps from those of the build of
       886318c, and
       the core's sign-off and the project's checks ran by hand once its views
       were committed (``runs/core_build_54527d1.rst``). The README's figures are those of
       54527d1. Closed.
   * - C10
     - The timing views of both levels were written with no wire parasitics: the
       extraction stayed in the database and was never read back, so the strip's
       view put its clock insertion at 1.48 ns at ss against 2.24 ns extracted, and
       the top's sign-off timed the strips with it.
     - serious
     - The view session writes its extraction as SPEF and reads it back.
     - The strip's views at fcf2b31 (``views/correlator_strip``), held to the rebuilt
       ones by the sign-off's rebuilt check
   * - C11
     - The top's scan stitching stopped with FLW-0104 on
       ``u_bridge.u_req_sync.first_stage_reg`` when the new strip views moved the
       top's placement: a synchronizer's first stage fell just before a clock
       change, and the trade with the flop before it carried the first stage
       back with each swap until it met the clock change.
     - minor
     - The first stage trades places once, with the nearest flop of its clock
       that is no first stage (630e58b on the branch ``budgets``, db7abc8 on main).
     - The build of the strip's new budgets ran its top's scan stage with db7abc8:
       20 chains of 1,068 to 1,069 flops, each flushed (``runs/strip_budgets.rst``).
       Run again with db7abc8 on the placed top of the build of 54527d1, the scan
       stage wrote a database equal byte for byte to that build's
       (``runs/core_build_54527d1.rst``). Closed.
   * - C12
     - The top uses more than the strip's setup budgets on 9 of 11 port groups
       (adb8017, 886318c, 54527d1), by up to 4.7 ns on the stream outputs: the
       budgets took each stream as flop to flop, but a strip registers its
       stream outputs and takes its stream inputs into the multiply logic.
     - minor
     - Budgets set from the top's use at ss with about 0.75 ns of margin
       (5749707, branch ``budgets``).
     - The strip of the build of 886318c, whose views equal those of 54527d1, passes
       timing on the new budgets (worst +0.563 ns at ss); the build of
       the branch passes sign-off at both levels, and ``make port-budgets`` on it
       keeps 10 of the 11 groups within them; ``dump_shift`` is over by 0.208 ns on one
       pin, ``u_strip3/dump_shift[1]`` (4.208 against 4.0 ns), since the new top's
       placement lengthened that net (``runs/strip_budgets.rst``). Budgets split
       from one cycle on the top's use with the joined SPEF, with the top's
       drivers and loads (0ef5906, doc/integration.rst): ``make port-budgets``
       on the build of 2a54de0 finds every group within its budget, setup and
       hold, in every mode (``runs/core_build.rst``). Closed.
   * - C13
     - The top's build did not repeat: a clean build of 6bf6398 failed the
       core's rebuilt check, and the builds fell into two sets of figures
       (+0.914 and +0.917 ns setup at ss). The ECO round's detailed route
       changed with the environment that its session was started with.
     - serious
     - The ECO round's detailed route runs in a session of its own
       (``flow/correlator_core/eco_route.tcl``), every openroad session starts
       in a fixed environment, and the port delays reference the first
       register by name near the mean arrival (836e3ae).
     - ``runs/build_repeat.rst``: three split routes on one database with
       different environments and paths gave one database byte for byte, and
       two clean builds of 537e51a side by side gave the same design at every
       stage and the same views byte for byte, equal to the committed ones.
       Closed.
   * - C14
     - The flat sessions read each level's SPEF on its own, so 1,102 drivers
       per session had no wire for the part of their net on the other level
       (up to about 100 fF on ``dump_data``, 122 fF on each strip's
       ``core_clk``).
     - minor
     - ``scripts/join_spef.py`` joins both levels' SPEF at the strip pins, and
       every flat session stops on a partially annotated driver (399c8bf).
     - ``tests/spef_join/run.sh`` in ``make test``, ``tests/reports/run.sh``;
       ``runs/flat_parasitics.rst`` (0 partially annotated drivers on the build
       of 54527d1, with the before-and-after figures). Closed.
   * - C15
     - Detailed routing began with overflowed gcells after the antenna rounds
       (4 units on met3 beside the collector in the build of 54527d1), since
       each round routes only the nets it changes.
     - minor
     - The global route stage routes the nets of each overflowed gcell again,
       up to three passes (2a54de0).
     - On the placed top of 54527d1 the passes left the 4 units; in the release
       build they took 3 units to 1. Open (``core_global_route_overflow``).
   * - C16
     - One net of the build of 2a54de0, ``_1360_`` (or2_4 ``_4653_``), was
       routed round the congested SRAM channel, about 1.7 mm for a span of
       215 um: 348 fF against the cell's 326.9 fF and 12 pins at 1.962 ns of
       slew at ss. The repair buffers on an estimate that does not see the
       detour, and a reroute took the same path.
     - serious
     - The second ECO round puts a ``buf_8`` beside the driver of each net
       still over a limit on the first round's extraction (d3ac3e4).
     - ``runs/eco_round2.rst``: ``electrical`` passes at every mode and corner
       in the runs of d3ac3e4's and 537e51a's rounds on the build of 2a54de0,
       and in the build of 537e51a (``runs/release_build.rst``). Closed.
   * - C17
     - The clock check read 0.799 ns of skew at ss against its 0.8 ns limit in
       the build of 2a54de0, and 0.805 ns once the second round's new routes
       moved the latest sink in the SRAM block's channel 3 by 6 ps. The first
       round balances branch means, so a branch's own spread decides the skew
       against the ``vis_*`` flops, which stand earliest on purpose.
     - serious
     - The second ECO round reads the spread as the clock check does, and over
       0.75 ns puts one ``clkbuf_1`` in front of the earliest branch's root
       while that branch stays under 4.1 ns (537e51a).
     - ``runs/eco_round2.rst``: ``make check-clocks`` 0.625 ns at ss with the
       ``vis_*`` flops at 4.071 to 4.092 ns, the same in the build of 537e51a
       (``runs/release_build.rst``). Closed.
   * - C18
     - Release 1.1 started detailed routing with 1 overflowed gcell in the read
       channel of SRAM rows 0-1. Its global route there had 0 of 304 tracks
       free near the east column, where the band rule had gathered 152 flops
       named after the aligner inputs that they drive (the register bank's
       station delays and the fill counters), and where every channel's clock
       buffers stood at the middle of the east column.
     - serious
     - The bands are assigned by connectivity, and the channel clock buffers
       stand in the column gap (6e261e2).
     - ``runs/core_outline.rst``: no delay register or fill counter lies in the
       block's northeast, and the read channel of rows 0-1 holds 538 cells
       instead of 1,116. The overflow that remains on the new outline lies in
       the east band (F1, ``core_global_route_overflow``).
   * - C19
     - In the release 1.2 build the strip's ``core_rst_n`` hold budget at ff
       (0.85 ns) is exceeded at ``u_strip2`` by 0.046 ns. The connectivity
       band rule leaves the reset synchronizer free, since it touches only
       clock and reset nets, and the placer put it beside ``u_strip2``'s pins.
     - minor
     - The first ECO round puts delay cells in front of each strip's
       ``core_rst_n`` pin whose reset comes within 0.15 ns of the floor at ff,
       the floor read from the strip's constraints (0a2f1fb).
     - ``make port-budgets`` on the build of 1e7440c
       (``runs/reports_1e7440c/port_budgets.rst``): ``core_rst_n`` hold
       +0.714 to +0.876 ns over the floor and setup +0.460 to +0.993 ns under
       its 7.0 ns budget; the miss is in ``runs/reports_d442f40/port_budgets.rst``.
   * - C20
     - 17 of the 256 ``dout1`` nets carry repair buffers between the macro pin
       and its capture flop in the release 1.2 build (5 in release 1.1):
       the global route stage's repair buffered their detoured global routes
       in the read channels. Station 7's ``dout1[17]`` runs 210 um east and
       back through 9 buffers, and the worst ``dout1`` path at ss fell from
       +4.958 to +2.680 ns (estimate).
     - minor
     - Causes found, not fixed (``runs/sram_read_chains.rst``). The wire
       buffers come from the global route stage's repair at half the SRAM
       pin's 27.6 fF limit, on capture flops that the placer pulled 54 to
       108 um from their pins and on routes that detour along the macros'
       top faces, whose cut gcell row has no met2 and too few met4 ways up.
       The ``clkdlybuf4s15_1`` cells are the first ECO round's fanout repair
       (the SRAM Liberty's fanout limit of 4, counting the antenna diodes on
       the detoured nets), not hold repair. Capture flops at their pins
       (trial in ``runs/sram_capture_flops.patch``) halved the buffered nets
       but kept the face detours and made the capture flops' clock 0.5 to
       0.65 ns later, so it is not in the flow.
     - ``make sram-read-paths`` (``runs/reports_1e7440c/sram_read_paths.rst``,
       and the release 1.3 build's report); open, among the README's known
       weaknesses, since every read path meets timing. The fix left is in
       the floorplan: the macros' top offset, halo and gcell grid, so that
       the top-face pins are not in a cut gcell row. The build of 1e3e762
       (the leaf split) has worst read paths of +3.744 ns (``dout0``,
       station 4) and +3.916 ns (``dout1``, station 7), 13 of the 16
       station ports within 0.3 ns of release 1.1's, and 8 ``dout0`` and 17
       ``dout1`` nets with buffers (``runs/reports_1e3e762/sram_read_paths.rst``).
       Release 1.4 (the build of bafacd5): +2.721 ns (``dout1``, station 7)
       and +4.216 ns (``dout0``, station 4), with 5 ``dout0`` and 23
       ``dout1`` nets buffered, none for hold
       (``runs/reports_bafacd5/sram_read_paths.rst``). After three attempts
       the aim stays open in ``signoff/pending`` (``core_sram_read_paths``)
       with its best figure.
   * - C21
     - The delay cells that the reset floor puts in front of the strips'
       ``core_rst_n`` pins (``dlygate4sd3_1``) drive those pins, and they are
       about half as strong as the ``buf_2`` that the strip's constraints
       assume as that pin's driver (output transition at ss 0.118 ns into
       4.4 fF, against 0.066 ns for ``buf_2`` into 5.5 fF), so the strip's
       assumption about its environment no longer holds for that pin.
     - minor
     - Fixed by the metal-only change list (``eco/correlator_core.eco``). In
       the release 1.4 base every strip takes reset delay cells, and a spare
       ``buf_2`` drives each strip's ``core_rst_n`` from the last delay that
       it keeps; ``u_strip1`` and ``u_strip2`` leave one delay out, since
       with all of them and the buffer their resets came 0.465 ns over and
       0.044 ns within the 7.0 ns setup budget.
     - ``make port-budgets`` on the build of 1e7440c, environment table
       (``runs/reports_1e7440c/port_budgets.rst``: ``core_rst_n`` driven by
       ``dlygate4sd3_1``); open, among the README's known weaknesses. A
       trial ECO on the clean build of 8d84780's routed database put a
       ``buf_2`` after the delays (``runs/eco_c21.patch``): the pins are
       driven by ``buf_2``, every port budget is met, ``core_rst_n`` setup
       +0.295 ns and hold +0.739 ns (``runs/release_build_12.rst``). Release
       1.3: the base-layer check and the sign-off's ``frozen`` check pass on
       the ECO design, and ``make port-budgets`` on it finds every group
       within its budget, ``core_rst_n`` setup +0.740 ns and hold +0.097 ns
       over its floor, driven by ``buf_2`` or stronger at every strip
       (``runs/reports_7ba659b/port_budgets.rst``). Release 1.4: every strip's
       pin driven by ``buf_2``, ``core_rst_n`` setup +0.537 ns and hold
       +0.634 ns over its floor at worst
       (``runs/reports_bafacd5/port_budgets.rst``).
   * - C22
     - The ECO rounds listed the clock branch roots sorted as object handles,
       which are memory addresses, so another checkout made the first round's
       delays and routed the changed nets in another order. A clean build of
       4174361 wrote core timing views that differed from the committed ones
       (up to 57 ps in ``link_data[23]``'s setup constraint at ss, and 1.4 fF
       in ``link_data[22]``'s pin capacitance), and the top failed
       ``rebuilt``.
     - serious
     - The roots are listed by name, in the rounds and in the branch report
       (1e7440c).
     - The build of 1e7440c, run twice from the same routed database in two
       checkouts at different paths: the same netlist, DEF and views byte for
       byte (``runs/release_build_12.rst``). A clean ``make signoff`` of
       8d84780, which holds its views, passed ``rebuilt`` at both levels, and
       its final netlist and DEF equal the build's byte for byte.
   * - C23
     - The global router holds a clock net with no register or macro pin to
       the clock layers (met3-met4) only in its first pass: the nets that its
       congestion iterations route again lose that range. In trial E2 the
       trunk ``clock_trunk_1_out`` took 1,180 um of met2 in the first route
       with met4 free beside it, and a route of the same placement without
       those iterations kept it on met4. The release 1.2 build's trunk has
       about 370 um on met2.
     - minor
     - Partly fixed in release 1.3. The global route stage routes again the
       clock nets that its first route leaves off met3-met4 (seven in the
       release build, the trunk among them), and reports those that later
       routes take off again. The repair's and the antenna rounds'
       incremental routes moved five nets off, ``clock_west_hub_out`` for
       1,049 um along the west band, and every attempt to route them back
       left 14 to 35 overflowed gcells (``runs/release_build_13.rst``).
     - ``make clock-layers`` on the final DEFs: trunk and branch nets of the
       top 2,241 um of met2 and 1,186 um of met1 in release 1.2, 1,961 and
       1,504 um in release 1.3, and runs over 14 um on met1 or met2 down from
       35 to 25. The trunk has none left; the west hub has 507 um of met1 and
       394 um of met2. Open for the west band's vertical tracks. The build
       of 1e3e762 ends global routing with 12 clock nets partly under met3,
       and its trunk and branch nets have 1,360 um of met1 and 2,285 um of
       met2 with 47 runs over 14 um. After four attempts to route the later
       leavers back, the aim stays open in ``signoff/pending``
       (``core_clock_layers``). Release 1.4 (the build of bafacd5): 1,153 um
       of met1 and 1,953 um of met2 with 31 runs over 14 um.
   * - C24
     - In the release 1.3 base the tree builder put station 4's
       ``read_address[6]`` and ``[7]`` registers on one leaf with three
       ``link_data_q`` registers 440 um west of them, and their clock pins saw
       218 and 193 ps of slew at tt against the 150 ps limit, so the base
       failed the sign-off's ``clocks`` check.
     - serious
     - Release 1.3 fixes it in the ECO design: the metal-only change list
       splits the two registers off that leaf onto a spare ``buf_8`` beside
       them. The flow now splits it in the base as well: the tree step's leaf
       split, which left leaf buffers whole, splits a leaf whose registers
       spread over more than 300 um by 100 um squares, each square but the
       one nearest the leaf buffer on a copy of that buffer at its
       registers' middle (``flow/correlator_core/clock.tcl``). Three leaf
       nets qualify (458, 377 and 370 um), and the change list no longer
       needs the spare ``buf_8``.
     - The release 1.3 sign-off run on the ECO design (``clocks`` passes, no
       clock pin over 150 ps at tt); the base's run fails it
       (``runs/release_build_13.rst``). The build with the leaf split
       (``runs/release_build_13.rst``, section "Leaf split in the base"):
       the base's own sign-off run passes every check, ``clocks`` included,
       and so does the ECO design's with the clock tree frozen against the
       base.
   * - V1
     - The core ``--seed 3`` mutant draw left ``'~|high[BASE +: position]'`` stuck
       at 0 over bits 17 to 19 of the borrow into bit 20 in
       ``u_strip2.g_row[1].g_column[16].u_cell.u_real_adder``. Its error appears
       when the half sum falls past -2\ :sup:`17` and is undone when it falls past
       -2\ :sup:`18`, so a block that takes the sum past both hides it. No run
       stopped that cell's sum between the two or turned it back at
       2\ :sup:`17`, and blocks that end at both extremes of every sum hide it
       as well.
     - minor
     - ``test=extremes,seed=12`` at both levels: eight blocks of MAX_BLOCK_LENGTH
       that take every cross sum to both extremes, and eleven blocks of 14,700
       samples that stop every sum just past 2\ :sup:`17` of its half or turn it
       back there.
     - ``test=extremes,seed=12``, which catches that mutant in the core
       ``--seed 3`` draw at 6391436 (``runs/accumulator_extremes.rst``). A turn
       back across 2\ :sup:`18` of the half is not made in every cell, and
       mutants that need one stay open (``accumulator_adder_upper_bits``).
   * - F1
     - The east band is 130.64 um wide and its busiest cut carried 248 nets on
       the trial outline, 87% of the 284 tracks that the plan counts. The plan's
       supply does not take out the top's met4 straps, about 8 tracks across
       the band, and the trial at 125 um overflowed, so 130 um is the first
       width that routed rather than one with the plan's 10% margin. The review
       proposed 140 um.
     - serious
     - None in the outline. 140 um would leave the die 3,204 um\ :sup:`2` under
       its goal. The global router counts the straps as blockages, so the
       release build's own global route and detailed route judge the band, and
       ``scripts/channel_demand.py`` reads its busiest cut on that route.
     - ``runs/core_outline.rst``: on the release build's global route the
       east band's busiest cut carried 273 nets, 96% of its supply, and
       detailed routing started with 4 overflowed gcells there
       (``core_global_route_overflow``, open). A 140 um band took the count to
       1, but its clock came 0.5 ns later on global routes and it was stopped.
   * - F2
     - At their 55 um settings the read channels (135 nets) and the write
       channel (133) would use 92.7% and 91.4% of their supply, over the plan's
       90%. They meet it only at the drawn 58.10 and 57.42 um.
     - minor
     - The plan states the rule at the drawn widths. The floorplan only rounds
       a channel up, never down, and the floorplan check holds every pinned face
       to at least its setting.
     - ``scripts/check_floorplan.py`` (``sram_keep_outs``) in CI, and the
       drawn widths in the plan's outline table.
   * - F3
     - The ``vis_*`` clock branch runs about 4.38 mm from the clock pin to the
       ``vis_*`` pins on the new outline, about 4.29 ns at the plan's 0.98 ns per
       mm, over the plan's 4.2 ns cap at those flops.
     - minor
     - The ``vis_*`` output registers join the north band, under their pins,
       instead of the east band, where they stood up to 480 um from the pins
       and their branch ran up over the stack and back down (e3392b8).
     - ``make check-clocks`` on the build of d442f40: the ``vis_*`` flops at
       3.774 to 3.854 ns at ss (``runs/release_build_12.rst``). Closed.
   * - F4
     - A strip pitch of 334.56 + 30 um is not a whole number of 0.68 um met3
       tracks, so a strip channel rounded up would be 30.60 um, over the
       specification's 30 um.
     - minor
     - None needed: the floorplan rounds the strip pitch down to whole rows, so
       the channels are drawn at 29.92 um.
     - ``scripts/check_floorplan.py`` (``strip_stack``: channels 29.92 um,
       allowed 27.28 to 30).
   * - F5
     - The plan still gave the stack as 4 x 340 + 3 x 30 = 1,450 um, strip
       columns of about 80 um and rows of about 170 um, 60 um on every pinned
       face in its drawing, 209 um for the north band, and 11 um for the west
       channel at full use.
     - minor
     - Corrected in the plan: 1,428.0 um, 76.2 and 161.8 um, a channel sized on
       each face, 206.7 um for both bands, and 13 um at 90%.
     - The plan (Floorplan).
