Top closure: clock tree, repair, antennas and ECO
=================================================

This record covers the closure work on the top after the sign-off of adb8017
(runs/core_signoff.rst), class by class. Three trials on the placed top of
adb8017 (its scan database, copied, with the strip rebuilt at 8a241ac and its
views read back with their extraction) decided the flow: v7 and v8 from the
clock tree to the ECO round, v8b (the ECO of 4bf61f6 on the route of v8) and
v9 (the flow of 4bf61f6 from the clock tree to the final stage), and v10 (the
clock tree of 03ce702 and the global route stages of 34006d6 to 2fc2a1c, from
v9's scan database). The flow at ed3dd77, 03ce702, 34006d6 and 91bf92a was
also started in ``make signoff`` from clean checkouts (section "One build").
Figures are at ss_100C_1v60 unless a corner is named, and arrivals are clock
arrivals at the register pins.

Clock pin slew in the SRAM block
--------------------------------

At adb8017, 512 of the 515 clock pins over 150 ps at tt were the SRAM read
capture flops (``dout0_word`` and ``dout1_word``), up to 419 ps. Each read
port's 32 flops stand along about 200 um of the macro's pin face, behind one
``sdlclkp_4`` gate that drove them all, and the placer had left some gates
up to 180 um from their flops. The SRAM clock pins were worse, though the
sign-off does not count macro pins among the sinks: the tree builder had
given the eight pins of each half of the block one ``clkbuf_16`` whose net
ran round the macros, 0.75 to 0.77 ns of slew at tt.

We moved each gate to the middle of its flops and gave every run of eight
flops along the face a ``clkbuf_4`` leaf, and built the SRAM and gate
branches by hand: a root in the block's middle column, a buffer for the
channels above it and one for the rest, and one buffer at the middle of each
horizontal channel that drives the pins of that channel along it. The other
registers of the block were split into one branch per channel, so that no
tree crosses a macro. In v7 the root drove all five channel buffers, 0.64 pF
in the crowded middle column with 0.94 ns of slew; v8 added the two half
buffers.

Clock balance and skew
----------------------

The tree step had balanced the branches on placement estimates corrected by
one global route. On extracted wires that correction went the wrong way: at
adb8017 the extracted branch means came out 0.13 to 0.43 ns earlier than the
placement estimates, while the global route had put the SRAM branch 0.13 ns
later. The tree step now balances on placement estimates alone, aiming 0.3 ns
early, and the ECO round balances again on the extraction of the routed
database by delays in front of each branch root. It also puts delays at the
clock pin of any register that stands more than 0.25 ns before its branch's
mean (the tree builder hangs an odd register one level up, ``dump_shift[2]_reg``
in every trial) and of any port register more than 0.4 ns before the port
registers' mean.

On extracted wires before the ECO's delays (``5_2_eco_clock.rpt``):

.. list-table::
   :header-rows: 1

   * - Branch
     - v7 (ns)
     - v8 (ns)
     - Goal (ns)
   * - vis_* latest
     - 3.762
     - 3.747
     - 4.100
   * - channels 0 to 4, SRAM block
     - 4.063 to 4.592
     - 3.892 to 4.381
     - 4.375, 4.358
   * - west, north, east and south bands
     - 4.069 to 4.456
     - 3.896 to 4.414
     -
   * - SRAM clock pins
     - 4.455
     - 4.366
     -
   * - gate branch flops
     - 4.838
     - 4.830
     -

The gate branch stayed 0.47 ns after its goal, since its flops sit a gate and
a leaf buffer deeper than a buffer's, and the ECO can only add delay. Its hub
moved from the spine's top to the trunk's first stretch under the SRAM block,
ahead of the trunk's first repeater (ed3dd77): in v9 its placement estimate
fell from 4.594 to 3.821 ns, before the tree's balancing delays.

Slew and capacitance
--------------------

The 87 slew misses and 6 capacitance misses at adb8017 sat on 14 nets, each
driven by a small cell over 100 to 450 um and loaded with up to 22 antenna
diodes (``_4974_``, a ``nor2_4``, drove one flop and 22 diodes, 353 fF against
155 fF). The repair at global route now works to half of each limit; in v8 it
found 679 slew and 81 capacitance misses against the margins and put in 1,214
buffers. The ECO round repairs what the diodes of the routing stage add, to
the same margins and without the 400 um wire bound: 126 slew and 31
capacitance misses in v8, 84 buffers and 76 resized cells.

Global route overflow
---------------------

The router's final congestion table after the antenna rounds read no
overflow in v7 and v8. In v9 it read 19 overflowed gcells, but the stage's
own count (FLW-0076) said 0: it read the congestion report files, which an
incremental route does not write. The earlier record of v9 as free of
overflow was taken from that count and was wrong. In v10 (34006d6) the
repair's incremental route ended with 14 and the antenna rounds' with 20, all
in gcells over the corners of ``u_strip1`` and ``u_strip2`` at the two mouths
of the channel between them (x 2,539 to 2,588 um and 1,269 to 1,283 um, y 938
to 1,007 um), where the repair's buffers sit. Nets there took detours: one
53 um net from ``_3963_`` (``a222oi_1``) ran 1.4 mm west in the global route,
739 fF and 37 ns of slew at ss, and the global route report of v10 read
-30.7 ns of setup at ss (v9 -33.5 ns; v8 +0.12 ns).

The stage now reads each route's overflow from the router's own congestion
table in its output, and stops if the table is missing (34006d6). Two ways out
were tried on v10 and failed: a full route of every net with the diodes in
place left 48 overflowed gcells (34006d6), and a repair of the detoured nets
on the global routes followed by another incremental route stopped with
GRT-0232 (91bf92a). At 2fc2a1c the stage reports the overflow that detailed
routing starts with (FLW-0079) and leaves the detoured nets to the ECO round,
which repairs them on their extraction. The cause is not removed. After the
tree step of v10, the three channels between strips (soft placement
blockages, 29.92 um tall) and 40 um beyond their ends held 68, 95 and 76 top
cells, mostly the wire bound's repeaters (``wire*``, 42 to 58 a channel) and
the placement repair's buffers (``place*``), with 21 to 47 of them within
60 um of a channel's end; the middle channel's east mouth held 47, and the
global route repair puts more there. Soft blockages keep global placement
out of the channels but not the repair's buffers, which legalization puts
into them. Keeping repeaters out of the mouths, by blockages that hold
against legalization there, is the next step; it changes the top from
placement on and was not tried.

Trial v11 (the flow of 02c098d from global placement, on v10's synthesis and
floorplan, ``THREADS=4``) went after the cause. Hard placement blockages over
each channel end crashed the detailed placer (a segmentation fault in its
padding check, with the tie cell's padding set), and rows cut over the ends
left the channel rails without a strap (PSM-0069 on VGND). Read on v10's
tree step, the detailed placer keeps every cell outside a group out of the
groups' regions, including the bands, which are INCLUSIVE regions: none of
the 6,557 cells outside the groups stood in a band, so a repeater on a net
between a strip pin and the collector could only go into the 10 um gap
beside the strip or a channel. v11 then let each such cell join the group
of the band that it stood in, or of the one band within 50 um whose grouped
cells were all that its nets reached, before each legalization (1,403 cells
at placement, 728 at the tree step). The channels then held 35, 29 and 23
top cells and the ends of the middle channel 12 and 11 (97 and 69 in v10),
but the first global route after the tree step had not ended after 29 extra
iterations in 25 minutes (13 iterations in 17 s in v10), so the congestion
had moved into the bands, and the run was stopped. Where it went was not
read. The change is not in the flow.

ECO round
---------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Changes
     - Nets routed again
     - Detailed routing
     - Antennas
   * - adb8017, 400 um wire bound
     - 422 buffers
     - 913
     - 0 after 21 passes
     - 107 nets, 205 diodes, then 9,039 violations, stopped at 4,459
   * - new round on the routed database of adb8017
     - 190 buffers, 332 resized, 16 hold buffers
     - 1,300
     - 0 after about 29 passes (50 minutes)
     - 80 nets, 166 diodes; stopped to free the machine
   * - v7, diodes after routing
     - 84 buffers, 73 resized, 1 hold buffer
     - 327
     - 0 after 17 passes
     - 28 nets, 52 diodes, then 3,171 violations falling to 910; stopped
   * - v7, diodes on the global routes, every cell locked
     - as above
     - 327
     - stopped at once, DRT-1231 (buffer pins with no access point)
     - 54 violations mended at global route
   * - v8, diodes after routing, two rounds at most
     - 84 buffers, 76 resized, 1 hold buffer
     - 355
     - 0 after 17 passes, and 0 after each diode round
     - 23 nets, 33 diodes; 7 nets, 11 diodes; 1 net left (``dump_data[273]``,
       ratio 600 against 400 at sign-off)
   * - v8b, the round of 4bf61f6 on the route of v8
     - 84 buffers, 76 resized, 15 hold buffers (51 endpoints under 0.1 ns)
     - 434
     - 0 after 22 passes, and 0 after each diode round
     - 24 nets, 46 diodes; 6 nets, 14 diodes; 3 nets, 5 diodes; 1 net left
   * - v9, the flow of 4bf61f6
     - clock delays and repair as in v8b; 34 hold endpoints under 0.1 ns, 2 hold buffers
     - 446
     - still converging (17 violations after 30 passes) when the session stopped
     - not reached
   * - v10, the round of 03ce702 with 7772b50's diode names, ``THREADS=4``
     - 89 buffers, 93 resized, 75 hold buffers (997 endpoints under 0.2 ns),
       33 stale diodes removed
     - 2,245
     - 0 after each pass, then 0 after each of three diode rounds
     - 445, 55 and 17 diodes; 7 nets left, all ``dump_data`` nets at the
       collector's gates; 90 minutes in all

The round of 03ce702 on v10's route first stopped with a segmentation fault
in ``repair_antennas`` after 27 minutes. The router names each new diode
``ANTENNA_<n>``, counting on from the first number not in use, and does not
check that the next name is free; the 33 diodes that the round had removed
left gaps in the numbering, so a new diode took a name in use and the router
went on with an empty instance. 7772b50 numbers the remaining diodes again
from 1 after the removal, and the same round then ran to the end.

One build
---------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout of
ed3dd77, started at 06:30. The strip went to GDS in 15 minutes and came out
bit for bit as the strip rebuilt at 8a241ac (the same DEF and netlist hashes),
its hand-off views equal to the committed ones, and its sign-off gave SIGNOFF
PASS with 29 checks passed. The top went through synthesis, placement, scan
and the clock tree by 06:55; the tree step put the gate branch's flops at
3.821 ns before its delays and 4.027 ns after, on placement estimates. At
global route the repair found 672 slew and 98 capacitance misses against the
margins and put in 1,287 buffers and 36 hold buffers, and the incremental
route that followed, made to clear its overflow on its own, ran for over 45
minutes on one core, in the west band beside the west upper tree's root. The
build was stopped there.

In the next session ``make signoff`` was started from clean checkouts of
03ce702 and 34006d6 (``THREADS=8``), each stopped in the strip's stages once
trial v10 showed that the global route stage of its commit would fail or
mislead at the top (section "Global route overflow"). The build of 91bf92a
(``THREADS=8``) had built the top to its clock tree by 11:47; its folder was
cleared for the next build before its log was read, so where it ended is not
known, though v10 stopped with GRT-0232 in the same stage of the same commit.
The build of 2fc2a1c (``THREADS=12``) was stopped in the strip's stages, since
too little of the session was left for the top to finish, and v10 was given
the cores. No build of one commit reached the top's detailed route, and the
one build of the closure flow is still to be made.

In this session ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was started
from a clean checkout of 02c098d at 15:00. Its strip gave SIGNOFF PASS again.
It was stopped in the top's global route when the ECO round of the same
commit crashed on v10 (above), and started again from a clean checkout of
7772b50 at 15:49. The strip again gave SIGNOFF PASS (and SIGNOFF PASS with
``--release``, 30 checks), and the top went through placement, scan and the
clock tree in four minutes. At global route the repair put in 1,274 buffers
and 12 hold buffers, as in v10, but the legalization after it moved cells by
up to 580 um (19% more wire on the legalized placement; at most 304 um and
6% in v10), and the repair's incremental route ended after 40 minutes on one
core with 10,203 overflowed gcells and twice the wire of the first route
(3.48 against 1.69 m). The antenna round then put in 2,430 diodes, and the
build was stopped.

The cells moved furthest were the collector's read gates (``a222oi``,
``nand3`` and ``a22oi`` of ``u_collector.read_data``), all in the east band's
group: from beside the strips' dump pins at x 2,586 um, y 970 to 1,240 um, to
the band's top at y 1,540 to 1,670 um. The detailed placer legalizes a
group's cells within their region as a whole, outside the bound that it
keeps for other cells, and keeps every other cell out of the region. The
trials on adb8017's placement had seen the same moves on a smaller scale.
612b507 removes the regions and groups once the global placer has placed
their cells, and drops the clock tree's joining of its buffers to the
bands' groups. Trial v13 ran that flow on the global placement of the build
of 7772b50 (``THREADS=6``): the largest move in the legalization after the
repair was 16.9 um, the repair route ended with 0 overflowed gcells, the
antenna rounds put in 965, 217, 41 and 5 diodes and ended with 34, and the
global route report read a worst setup slack of +0.17 ns and hold of
+0.04 ns with no negative slack.

v13 then went on through detailed routing, the ECO round and the final
stage in 20 minutes at ``THREADS=12``; the round put in 40 buffers, 42
resized cells and 731 hold buffers (1,009 endpoints under 0.2 ns on its
estimate), removed 7 stale diodes and routed 1,950 nets again to 0
violations with no antenna net left. Its sign-off (``--only
timing,clocks,electrical,antenna,routing,placement``, drc and lvs left out)
and ``scripts/check_clocks.py`` on both levels read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial v13 (612b507 on the build of 7772b50's global placement)
   * - Clock pin slew at tt
     - 187.0 ps, 13 of 3,255 pins over 150 ps
       (worst ``g_station[1].u_aligner.u_ram.write_data[25]_reg/CLK``)
   * - Skew across both levels at ss; at ff (limit 0.8 ns)
     - 0.759 ns (``vis_baseline[7]_reg`` at 3.800 ns to
       ``g_station[1].u_aligner.u_ram.write_data[25]_reg`` at 4.559 ns);
       0.288 ns, both pass
   * - ``vis_*`` flops at ss (limit 4.2 ns)
     - 3.800 to 3.816 ns
   * - Port registers from their mean at ss (limit 0.5 ns)
     - 0.330 ns
   * - Setup at ss; hold at ff
     - +0.969 ns; +0.192 ns
   * - Slew at ss, pins over 1.5 ns; capacitance
     - 2 (``u_framer.stage_valid[1]_reg/D`` and its diode ``ANTENNA_3``,
       1.656 ns); none over capacitance
   * - Antenna nets, routing
     - 0; clean

With the groups gone, the east band's gates stayed beside the strips' dump
pins, and the antenna nets, the capacitance misses and all but one slew
miss went with them; the collector's flops are no longer the latest. The
latest sink is now a write register of station 1, on the same net as the
13 clock pins over 150 ps at tt, which v10's tree on adb8017's placement had
kept under the limit. That net, ``clknet_4_14__leaf_clock_channel_4_root_out``,
is a leaf of the channel 4 tree: one ``clkbuf_16`` at (595.7, 1504.2) um
drives four registers spread over 250 x 375 um, across station 1's macro
(y 1,459 to 1,857 um). 03ce702's split by 100 um square takes only nets
from buffers above the leaves, so a leaf net that spreads so far is not
split.

This session's machine came up empty, so ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` was started at 19:18 from a clean checkout of
c3ca4c8 (612b507's flow). The strip gave SIGNOFF PASS (29 checks) with its
views equal to the committed ones. The top's global route was stopped by
mistake after 12 minutes, together with a trial's, and the same checkout was
taken on from the clock tree's database by make (``make final clock-report
core-route-image``, ``make handoff-core``, the core's sign-off run with
``--record`` and ``make project-checks``, all at ``THREADS=8``). The top came
out as trial v13 to the figure: 0 overflowed gcells after the repair route
and 34 after the antenna rounds, 40 buffers, 42 resized cells and 731 hold
buffers in the ECO round, and at sign-off the same 13 clock pins at 187.02 ps
and the same two slew pins at 1.656 ns. The sign-off gave SIGNOFF FAIL: the
committed core views, from adb8017, differ from the rebuilt ones (rebuilt),
the capacitance row is pending with nothing under it (electrical), and
clocks and electrical are open. ``make project-checks`` passed the scan
check (20 chains of 1,068 to 1,069 flops, each flushed) and the clock check
(skew 0.759 ns at ss and 0.288 ns at ff).

The two slew pins are on one net, ``_0731_``, from ``_4115_`` (``and2_4``
at 959, 1,427 um) to an ``and3`` beside it and to
``u_framer.stage_valid[1]_reg`` 208 um east, with the diode ``ANTENNA_3`` at
the flop. Its extraction at ss holds 318 fF, the wire of about 2 mm, so its
route detours round a congested stretch at the east end of SRAM channel 3
(y 1,427 um); the ECO round's report before its repair read 1.81 ns there,
and the net came out of the round with no buffer on it, for a reason not
read. The 34 gcells that the antenna rounds leave were not located.

The clock tree of c3ca4c8 (trial v13 and this build) showed why its split
missed the 13 pins: the registers of ``clkbuf_4_14__f_clock_channel_4_root_out``
lie within 13 um of each other, so they do not spread over 100 um, but 622 um
from their buffer, which the tree builder had put at the macro's west face
(601, 1,506 um). Five more tree buffers of the channel 4 tree, two of
channel 3 and one of channel 0 stood 136 to 607 um from their registers. Trial v14
(a worktree of c3ca4c8 with the committed strip views, ``THREADS=6``) moved a
buffer's registers to copies wherever their middle lay over 100 um from it,
and split leaf buffers whose registers spread over 200 um as well: the tree
made 75 copies and put the north branch 0.21 ns later on placement estimates
(4.613 against 4.406 ns mean), all from leaf splits, so it was stopped at
the clock tree. Trial v15 (1a28ebc: leaf buffers left whole) made 41 copies
and left no tree buffer above the leaves more than 100 um from its
registers; on placement estimates channel 4's latest register came 0.09 ns
earlier and the other branches within 0.03 ns. Its route and ECO round
(``THREADS=6``): 4 overflowed gcells after the antenna rounds, 0 routing
violations and no antenna net. Its sign-off (``--only
timing,clocks,electrical,antenna,routing,placement``, drc and lvs left out)
and clock check read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of c3ca4c8 (as v13)
     - Trial v15 (1a28ebc)
   * - Clock pin slew at tt
     - 187.0 ps, 13 of 3,255 pins over
     - 148.7 ps, none over
   * - Slew and capacitance at ss, pins over
     - 2 (``_0731_``); none
     - none; none
   * - Setup at ss; hold at ff
     - +0.969 ns; +0.192 ns
     - +0.836 ns; +0.187 ns
   * - Port registers from their mean at ss (limit 0.5 ns)
     - 0.330 ns
     - 0.460 ns
   * - Skew across both levels at ss; at ff (limit 0.8 ns)
     - 0.759 ns; 0.288 ns
     - 0.860 ns; 0.281 ns
   * - ``vis_*`` flops at ss (limit 4.2 ns)
     - 3.800 to 3.816 ns
     - 3.653 to 3.667 ns

The sign-off of v15 failed only on its three pending rows, which nothing
fails under any more. The clock check failed at ss: from ``vis_data[53]_reg``
at 3.653 ns to a strip register at 4.513 ns. The ECO round had read the
``vis_*`` flops at 3.855 ns, 0.245 ns under their 4.1 ns goal, and added no
delay since one delay would have passed the goal on its estimate. The round
reads arrivals with the constraints' 1.05 late derate, while the clock check
and the strip's own insertion are read with derates off: the round read the
``vis_*`` flops 0.19 ns (v15) and 0.23 ns (c3ca4c8) later than the check, and
balanced every top branch about 0.2 ns short of the strips' registers, which
were the latest sinks in v15.

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` was started at 20:33 from a
clean checkout of 1a28ebc. The strip gave SIGNOFF PASS (29 checks), its views
equal to the committed ones, and the top's clock tree, global route and
detailed route came out as v15's (the same routed database, byte for byte).
The top's final stage, though, read the routed database and not the ECO
round's: ``make signoff`` starts make for the strip, the strip's makefile
exports ``FINAL_SOURCE=5_route.odb``, and the top's ``FINAL_SOURCE ?=
5_2_eco.odb`` then kept the exported value in the top's make. The build of
c3ca4c8 had run the round only because its top was taken on by a make
started for the top. The core's sign-off of that database, stopped before
drc and lvs, read 23 slew pins (worst
``g_station[0].u_aligner.mbist_expected_reg/D`` at 3.227 ns), 2 capacitance pins and one clock pin at 231.4 ps at tt
(``bank_address[3]_reg/CLK``): the misses that the round repairs. 886318c sets
the top's ``FINAL_SOURCE`` with ``=``, which an exported value does not
override, and the ECO round of the same commit reads the branches with
derates off. The round and the final stage were then run in the same
checkout of 1a28ebc brought to 886318c (``make final clock-report
core-route-image BLOCK=correlator_core THREADS=6``); every stage before the
round is unchanged between the two commits, so make kept them.

Trial v16 ran 886318c's ECO round on v15's routed database (the same
database as the build's). Read with derates off, the round's goals were
4.297 ns for the branches and 4.047 ns for the latest ``vis_*`` flop; it read
the ``vis_*`` flops at 3.671 ns, where the clock check later read 3.667 ns,
and gave them one delay, and gave every other branch but channel 4 one to
three. Its sign-off (the same checks as v15) failed only on the three pending
rows that nothing fails under: clock pin slew 148.7 ps with none over, no
slew or capacitance miss, setup +0.914 ns, hold +0.186 ns at ff, port
registers 0.369 ns. The clock check passed: skew 0.687 ns at ss (3.827 to
4.514 ns, the ``vis_*`` flops at 3.827 to 3.841 ns) and 0.250 ns at ff. The
build's own round on the same database gave the figures in
``core_build_886318c.rst``, 0.003 ns apart in setup; the build of 54527d1,
from a clean checkout, gave v16's figures to the ps (``core_build_54527d1.rst``).

SRAM read path
--------------

``make sram-read-paths`` on the routed top of adb8017, at each corner with its
own extraction (``runs/reports_adb8017/sram_read_paths.rst``). All figures are
estimates on the typical-only SRAM view. From ``dout1`` to its capture flop, the
worst station at ss is station 5 at +5.632 ns, and station 6 at +5.646 ns,
against +5.17 ns at placement; the worst is +5.534 ns at tt and +5.441 ns at ff.
The capture flops are clocked 0.195 to 0.357 ns after their macro at ss. Hold
holds by at least +5.498 ns. From ``dout0`` to its capture flop the worst is
+5.510 ns at ss (station 7). The report was not run on the trials.

Hold margins
------------

The strip repairs hold to 0.08 ns at the clock tree on placement estimates and to
0.05 ns at global route; its sign-off reads +0.071 ns at ff, so the second margin
is reached and the first is not. The top repaired to 0.05 ns at global route and
read +0.007 ns at ff at adb8017. The ECO round now repairs on the extraction, to
0.05 ns in v8 (-0.035 ns at ff at sign-off, 33 endpoints) and to 0.1 ns in v8b
(-0.007 ns, 3 endpoints): the clock delays that the round adds move once their
own wires are extracted, so the margin it aims at is not reached. In v8b the
three misses are one register pair across two branches,
``u_feeder.g_north[8].data[59]_reg`` (north) to ``g_north[9].data[59]_reg``
(east upper, behind one of the round's delays), a direct Q to D path that the
round had left at +0.100 ns and that came out at -0.007 ns at ff. 03ce702
repairs to 0.2 ns: in v10 the round found 997 endpoints under 0.2 ns and put
in 75 hold buffers to reach it on its estimate, and with its other changes
sent 2,245 nets to be routed again (434 in v8b); its route had not ended at
the stop.

Results
-------

Sign-off of the trials: ``signoff run signoff/correlator_core.toml --only
timing,clocks,electrical,antenna,routing,placement,crossings`` on each final
database (drc and lvs were left out of the v8 and v8b runs), and
``scripts/check_clocks.py`` on both levels' final netlists and SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - adb8017 (67f3ec7)
     - v8
     - v8b
     - v9
     - v10
   * - Clock pin slew at tt, worst and pins over 150 ps
     - 419.1 ps, 515
     - 192.0 ps, 18
     - 192.0 ps, 18
     - not finished
     - 137.0 ps, 0
   * - Slew at ss, pins over 1.5 ns; capacitance, pins over
     - 87; 6
     - 34; 2
     - 34; 4
     - not finished
     - 27; 4
   * - Setup at ss; hold at ff (ns)
     - +0.861; +0.007
     - +0.794; -0.035 (33 endpoints)
     - +0.712; -0.007 (3 endpoints)
     - not finished
     - +0.534; +0.082
   * - Port registers from their mean at ss (limit 0.5 ns)
     - 0.358
     - 0.453
     - 0.504
     - not finished
     - 0.455
   * - Antenna nets at sign-off
     - 0
     - 1
     - 1
     - not finished
     - 7
   * - Skew across both levels at ss; at ff (limit 0.8 ns)
     - 0.892; not read
     - -
     - 0.822; 0.276
     - not finished
     - 0.877; 0.374
   * - vis_* flops at ss (limit 4.2 ns)
     - 4.101 to 4.123
     - 4.394 to 4.414 (clock branch report)
     - 4.032 to 4.050
     - not finished
     - 3.877 to 4.036

.. image:: correlator_core_route_v8.png
   :alt: Routed top of trial v8: the SRAM block in the west, the four strips in the east

In v8b the latest sinks are the gate branch's (4.826 ns mean, up to 5.039 ns
on the branch report), and the earliest an SRAM write-address register of
station 5 at 3.978 ns. The 18 clock pins over 150 ps are all on one net of
the channel 3 tree, from a buffer above the leaves to 14 aligner registers
over 416 x 142 um. The slew misses at ss sit on a few nets that diodes load,
the worst from the repair buffer ``wire5310`` with 19 diodes on it. That net
drives one gate, ``_4049_/B1``, 270 um from the buffer, and its route in the
final DEF is 3,291 um long (2,360 um of it on met1): 18 of its 19 diodes
stand 110 to 130 um beyond the gate, where sinks that the ECO's repair moved
to new buffers had been. The repair splits a net and leaves its diodes on
whichever part keeps them. 03ce702 removes, on each net that the ECO routes
again, the diodes that stand more than 25 um from every other input pin of
the net, and the diode rounds put back what the new routes need; read on the
final database of v8b, the rule takes 18 of the 19 diodes of that net and
none of the one diode of ``_5901_``'s net. In v10's ECO round it removed 33
diodes; the round had not ended at the stop. On v10's routed and extracted
top before the round, setup at ss was -24.87 ns, from the nets that took
detours at global route, and the round's repair found 156 slew and 37
capacitance misses against the margins (89 buffers, 93 resized cells).

Trial v10 reached its final stage in this session, with the ECO round of
03ce702 and 7772b50's diode numbering, and was signed off with ``--only
timing,clocks,electrical,antenna,routing,placement`` (drc and lvs left out),
with ``scripts/check_clocks.py`` run on both levels. Every clock pin at tt is
now under 150 ps (137.0 ps at ``u_feeder.g_north[5].data[56]_reg``), so the
copies of 03ce702 close the clock slew class in this trial, and every port
register is within 0.5 ns of its clock's mean (0.455 ns at ss). Setup is
+0.534 ns at ss and hold +0.082 ns at ff: the 0.2 ns margin of the round
left hold met, though not at the margin it aimed at. The skew across both
levels is 0.877 ns at ss, from ``vis_last_reg`` at 3.877 ns to
``u_collector.skid_data[31]_reg`` at 4.754 ns, so the latest branch is now
the collector's in the east band, not channel 3; at ff it is 0.374 ns. 27
pins are over the slew limit at ss (worst ``wire4810/A``, 3.111 ns) and 4
over capacitance (``place2859/X`` 610 fF against 353 fF, and the SRAM pin
``g_station[1].u_aligner.u_ram.u_sram/dout0[4]`` at 64 fF against
27.6 fF). The 7 antenna nets are all ``dump_data`` nets at the collector's
gates (worst ``dump_data[279]`` on met2 at ``_7233_/C2``, ratio 654.7
against 400), where the group legalization described under "One build" had
moved those gates. The trial still ran on adb8017's placement and with the
bands' groups in place.

Trial v9, the flow of 4bf61f6 from the clock tree, did not reach its final
stage before the stop. On the extraction of its route, before the ECO's delays
(``5_2_eco_clock.rpt``), the gate branch's flops came at 4.279 ns, against
4.830 ns in v8, under the goal of 4.384 ns. The leaf buffers for registers
spread above the leaves (69 of them) made the SRAM block's channel 3 branch the
latest instead, at 4.819 ns, and left the ``vis_*`` flops at 3.942 ns. We
took the leaf buffers for the cause; v10 (below) showed that they were not.

In place of a leaf buffer below the tree's buffer, 03ce702 splits such a net
by 100 um square: the square nearest the buffer stays on it, and each other
square gets a copy of the buffer at its registers' middle, fed from the
buffer's own input, so that no register is clocked a level deeper than the
tree built it. On placement estimates in the tree step of v10 (42 copies;
``4_cts_balance.rpt``) the channel branches spread, earliest to latest:

.. list-table::
   :header-rows: 1

   * - Branch
     - v9, leaf buffers (ns)
     - v10, copies (ns)
   * - channel_0
     - 3.844 to 4.219
     - 3.997 to 4.113
   * - channel_1
     - 4.362 to 4.520
     - 4.319 to 4.385
   * - channel_3
     - 4.301 to 4.612
     - 4.402 to 4.552
   * - channel_4
     - 4.454 to 4.854
     - 4.458 to 4.593
   * - east_lower
     - 3.893 to 4.219
     - 3.893 to 3.955

On the extraction of v10's route, before the ECO's delays
(``5_2_eco_clock.rpt``, branch means), channel 3 was still the latest branch,
at 4.829 ns against 4.819 ns in v9 with leaf buffers and 4.381 ns in v8, and
4.477 ns on the tree step's placement estimate; the other branches came
between 3.731 ns (channel 0) and 4.437 ns (channel 4), the ``vis_*`` flops at
3.858 ns, the gate branch at 4.227 ns. So channel 3's lateness came with the
changes between v8 and v9 (the gate branch's hub on the trunk's first stretch
at ed3dd77, or the channel 3 tree itself) and not from the leaf buffers, as
the v9 paragraph above supposed. The change shows at the tree step already:
on placement estimates channel 3's mean rose from 4.157 ns in v8 to 4.500 ns
in v9 and 4.477 ns in v10, while the gate branch's fell from 4.594 to
3.821 ns, and ed3dd77 between them put the gate branch's hub on the trunk's
first stretch. Whether that hub is the cause was not read. The skew
across both levels is then above 0.8 ns again, since the ECO only delays
early branches. v10's ECO round and final stage had not ended at the stop,
so its clock pin slew at tt is not known.

What was not checked
--------------------

- The trials up to v10 started from the placement of adb8017, not from
  their own; the builds of c3ca4c8 and 886318c show the flow from synthesis.
- The v7 runs after its first ECO attempt and the round on adb8017's routed
  database were stopped before they ended, as the table says, v9 had not
  finished its ECO round at the stop, and v10 had not finished its routing.
- drc and lvs were not run on the trials, nor power, IR or the gate-level
  bench.
- The global route changes of 34006d6, 91bf92a and 2fc2a1c ran on v10 only,
  and the clock tree split of 03ce702 and the ECO's diode removal and 0.2 ns
  hold margin have not run to a routed, extracted top.
