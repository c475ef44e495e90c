=============================
Top outline for release 1.2
=============================

Release 1.1's top die was 2,764.60 x 1,928.48 um, 5,331,476 um\ :sup:`2`, with
every SRAM channel 60 um wide and both bands 180 um. This record covers the
trials that sized the new outline at global route, the two causes of the
release 1.1 overflow, and the worst top path of release 1.1. The derivation
of each dimension is in the plan (Floorplan, Top outline).

Demand in release 1.1
=====================

``scripts/channel_demand.py`` on the global route of the build of 537e51a
(``5_1_grt.odb`` and its guides) counts, at every gcell along each channel and
band, the nets whose guides cross it:

.. code-block:: text

    region                  width um              worst cut  demand  capacity    use  cells um2   rows um2  density
    SRAM south edge            61.35          x 302 (45+34)      79       162    49%       8508      59517    14.3%
    SRAM read rows 2-3         64.90          x 917 (78+53)     131       171    77%       7946      57241    13.9%
    SRAM write rows 1-2        64.90          x 247 (65+67)     132       171    77%      20123      57241    35.2%
    SRAM read rows 0-1         64.90          x 848 (84+73)     157       171    92%      13573      57241    23.7%
    SRAM north edge            60.67          x 785 (45+44)      89       160    56%       8564      59445    14.4%
    SRAM west channel          60.72          y 1884 (25+1)      26       132    20%       2228     107463     2.1%
    SRAM column gap            60.26         y 1753 (60+25)      85       131    65%       9522      98273     9.7%
    west band                 180.78       y 1443 (186+104)     290       393    74%      47466     329392    14.4%
    east band                 180.32         y 994 (169+93)     262       392    67%      19810     293694     6.7%
    north band                239.36       x 1281 (126+139)     265       634    42%      40616     348297    11.7%
    south band                239.36         x 1350 (35+31)      66       634    10%       5779     305163     1.9%

The read channel of rows 0-1 was the fullest, at 92% of its supply near the
east column, where the register bank's delay registers and the fill counters
stood. The south band used 10% of its tracks and held 5,779 um\ :sup:`2` of
cells in 305,163 um\ :sup:`2` of rows.

Trials at global route
======================

Each trial ran the top from its floorplan to the end of the global route
stage (``make grt BLOCK=correlator_core``) on the strip views of the build of
537e51a, at 4 to 6 threads. The first trials used the study's name rule for
the bands (delay registers to the north band, fill counters to the west band);
the last uses the connectivity rule of ``flow/correlator_core/bands.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Trial
     - Outline
     - Result
   * - A1
     - edge channels 40 um, read and write 55, west 20, gap 45, west band
       150, east band 130; die 2,629.36 x 1,868.64 um
     - 0 overflowed gcells at every step; setup -0.27 ns at ss on the
       ``vis_data`` registers. The east upper clock branch came at 4.45 to
       5.68 ns: it took north band registers within 33 um of the stack, so its
       root stood at their middle, in the channel between strips 0 and 1, and
       its nets ran round u_strip0 (1.8 mm)
   * - A2
     - A1, with the north and south clock branches taking the registers beyond
       the stack's edges
     - 0 after the repair route, 4 units of met3 after the antenna rounds, in
       one gcell at (2512, 1421) beside u_strip0's row 1 dump pins (the
       collector's skid registers, ``vis_data`` registers and two clock
       nets); the three reroute passes left it. Setup +0.49 ns, hold 0.00 ns
       at ss on global routes, clock spread 0.838 ns before the ECO rounds
   * - B
     - edge channels 35, read and write 50, west 20, gap 40, west band 140,
       east band 125; die 2,608.20 x 1,841.44 um
     - GRT-0116 after the first global route: 148 units, most in the east band
       at the collector (x 2450 to 2600, y 1150 to 1250) and some in the write
       channel
   * - A3
     - A2 with a soft blockage 30 um wide in front of each strip's east face
       and the east band region starting beyond it
     - GPL-0305: the global placer diverged in the east band region
   * - A3b
     - A2 with the east band region starting 30 um from the stack, no blockage
     - GRT-0116: 30 units in the first global route, at the collector
       (2550, 1100), now packed into 90 um
   * - A4c
     - edge channels 35, west 35 (so that each west channel row holds a tap),
       soft blockage in front of the east faces, region as in A2
     - the first global route was still removing overflow after 160 extra
       iterations and was stopped
   * - D
     - edge channels 35, read and write 55, west 35, gap 45, west band 150,
       east band 130, connectivity bands (6e261e2); die 2,645.00 x 1,863.20 um
     - 0 after the repair route, 14 after the antenna rounds and 12 after the
       reroute passes, in the east band beside u_strip0 (2567, 1456) and
       (2532, 1346). On global routes the ``vis_*`` flops came at 4.33 to
       4.41 ns and the latest branch (north) at 5.11 ns, spread 1.00 ns; setup
       +0.47 ns, hold -0.02 ns. The ``vis_*`` registers stood in the east band
       at y 1383 to 1595 um, 270 to 480 um south of their pins, so their
       branch ran up over the stack and back down. Stopped in detailed routing
   * - C
     - D with the ``vis_*`` registers in the north band (e3392b8)
     - 0 after the repair route, 8 after the antenna rounds, 4 after the
       reroute passes: two gcells at x 2532 to 2539 um, y 1325 to 1359 um, in
       the east band 27 um east of u_strip0's row 1 dump pins (dump data,
       collector counters and the east upper clock root net). ``vis_*`` at
       4.12 to 4.21 ns, latest branch 4.84 ns, spread 0.78 ns; setup +0.74 ns,
       hold -0.26 ns on global routes before the ECO rounds. The release
       candidate, taken on to sign-off below
   * - E
     - C with a 140 um east band; die 2,655.12 x 1,863.20 um
     - 0 after the repair route, 1 after the antenna rounds and after the
       reroute passes, in the north band at (2567, 1718) among the ``vis_*``
       registers. The clock came later on global routes: ``vis_*`` at 4.66 ns,
       the strips at 4.87 ns and the north branch at 5.26 ns (spread 1.27 ns),
       against 4.21, 4.51 and 4.84 ns in C, with clock nets of about the same
       length. Stopped, since the ECO rounds only add delay and the ``vis_*``
       flops must stay at 4.2 ns or less
   * - E2
     - E again to global route with the code of 0a2f1fb, to find the cause of
       its later clock
     - The same figures as E: 0 after the repair route, 1 after the antenna
       rounds and the reroute passes; strips 4.869 ns, ``vis_*`` 4.665 ns,
       north branch 5.154 ns at ss, against 4.506, 4.194 and 4.779 ns in C.
       At the clock tree stage, on placement estimates, the strip pins came at
       1.973 ns in both. The difference is the trunk net
       ``clock_trunk_1_out``, which runs from ``clock_trunk_1`` on the south
       edge north to the hubs beside the strips: in E2's first global route
       its run north lies on met2 (841 um of met2 guides, against 1,010 um on
       met4), where C has it on met4 with about 370 um on met2. The flow sets
       clock nets to met3-met4 (``set_routing_layers -clock``), and the router
       holds this trunk to that range only in part; why was not found. About
       0.8 mm of met2 at 0.9 ohm/um in place of met4 at 0.16 ohm/um adds
       about 0.6 kohm ahead of every hub, the one difference found between
       the two trees; its delay was not computed on its own
   * - E3
     - E2 with the clock nets that the first global route left off met3-met4
       routed again, each with the other nets' routes in place
       (``runs/core_outline_e3.patch``)
     - Probes on E2's clock tree database first found why the trunk left its
       layers. A route of that placement without the router's congestion
       iterations (``-congestion_iterations 0``) kept ``clock_trunk_1_out``
       on met4 (1,663 um, met2 only at its pins); with them, as the flow
       routes, it had 1,180 um of met2, though met4 in the gcell columns
       that it took held no other wire. The nets that those iterations route
       again lose the clock range. Four clock nets with no register or macro
       pin had 28 to 1,035 um under met3 in E3's first route; routed again,
       none had any, and the stage went on: 40 units of overflow after that
       route, 0 after the repair route, 5 after the antenna rounds and 4 at
       the start of detailed routing, in one gcell in the north band at
       (2567, 1711) among the ``vis_*`` registers (11 wires on 10 vertical
       tracks), as in E and E2. On global routes at ss the strips came at
       4.574 ns, ``vis_*`` at 4.318 ns and the north branch at 4.945 ns
       (mean), against 4.869, 4.665 and 5.154 ns in E2 and 4.506, 4.194 and
       4.779 ns in C; the spread was 0.900 ns, with channel 2's branch at
       4.464 to 4.924 ns (0.099 ns wide in E2, 0.442 ns in C). Setup +0.11 ns, hold
       -0.05 ns before the ECO rounds. Not taken further
   * - E4
     - E3 with the 75 ``vis_*`` pins three tracks apart (102 um) in place
       of two (68 um) (``runs/core_outline_e4.patch``), from the floorplan
     - The new pin places changed the global placement, and the overflow
       moved into the write channel between SRAM rows 1 and 2 (x 193 to
       365 um, y 904 to 960 um): 47 after the repair route, 28 at the start
       of detailed routing, none in the north band. A clock sink came at
       6.273 ns at ss on global routes, hold -0.91 ns. Stopped

The two trials' changes are kept as ``runs/core_outline_e3.patch`` and
``runs/core_outline_e4.patch``, each the output of ``git diff`` in the
trial's checkout of 8d84780; ``git apply`` on that commit remakes it.

Keeping the collector away from the dump pins, by region or by blockage, packs
it tighter and makes the east band worse, so the release outline keeps A2's
east band. B shows that 125 um is too little for the east band, which carries
about 270 dump and collector wires at its busiest cut, and E that 140 um
takes its overflow to 1 gcell but moved the clock tree's timing on global
routes by 0.5 ns. E2 found that the clock trunk's run north was globally
routed on met2, and E3 why: the router's congestion iterations drop the
clock layer range of the nets that they route again. With those nets routed
again, E3 brought the strips from 4.869 to 4.574 ns and the ``vis_*``
flops from 4.665 to 4.318 ns (C: 4.506 and 4.194 ns), and kept E's 1
overflowed gcell among the ``vis_*`` registers. Spreading the ``vis_*`` pins (E4) moved the
placement, and the overflow went to an SRAM channel. On this outline a
gcell or two runs over by one track in whichever channel the placement
loads most: the SRAM read channel of rows 0-1 uses 94% of its tracks, the
write channel 85% and the east band 96% at 130 um, and the area goal leaves
about 3,000 um2 beyond E's 140 um band. Release 1.2 keeps trial C's
outline and its 4 units of overflow, which detailed routing clears (0
violations).

Demand on the new outline
=========================

``scripts/channel_demand.py`` on C's global route:

.. code-block:: text

    region                  width um              worst cut  demand  capacity    use  cells um2   rows um2  density
    SRAM south edge            40.95          x 275 (39+29)      68       108    63%       7985      37179    21.5%
    SRAM read rows 2-3         58.10          x 834 (69+62)     131       153    86%       7630      46269    16.5%
    SRAM write rows 1-2        57.42          x 316 (62+66)     128       151    85%      16973      46224    36.7%
    SRAM read rows 0-1         58.10          x 854 (84+60)     144       153    94%       6676      48921    13.6%
    SRAM north edge            36.87          x 289 (35+29)      64        97    66%       7819      31606    24.7%
    SRAM west channel          35.88          y 1829 (19+0)      19        78    24%       1787      57758     3.1%
    SRAM column gap            45.54          y 967 (51+27)      78        99    78%      11630      67233    17.3%
    west band                 150.42       y 1346 (151+102)     253       327    77%      49135     261685    18.8%
    east band                 130.64        y 994 (159+114)     273       284    96%      17407     206596     8.4%
    north band                206.72       x 1211 (169+154)     323       547    59%      48290     289560    16.7%
    south band                206.72         x 1294 (29+24)      53       547    10%       5791     262582     2.2%

Every dimension is within the plan's 90% aim at its busiest cut but two: the
read channel of rows 0-1 (94%, near the east column) and the east band (96%),
where the overflow that detailed routing starts with lies.

The two causes of the release 1.1 overflow
==========================================

Both are fixed at their cause in this release.

- The band rule took cells by name. Flattening names the register bank's 72
  station delay registers after the aligner input that they drive
  (``g_station[s].u_aligner.delay[k]_reg``), so the rule took them, and the
  fill counters that they load, for station logic, and 152 flops with their
  gates gathered in the northeast of the SRAM block. ``bands.tcl`` assigns
  cells by connectivity: cells wired to an SRAM pin, a strip pin or a port
  are anchored there, and the rest vote over their drivers and loads. Only the
  flops of five modules keep their band by name, since nothing in the netlist
  ties the register bank to the ring pins rather than to the framer and
  aligners that it serves. Placed, none of the 160 delay, fill and filled flops
  lies in the northeast of the block (74 before), and the read channel of rows
  0-1 holds 538 cells instead of 1,116.
- The SRAM channels' clock buffers stood at the middle of the east column,
  from the first macro's left edge, so every channel's clock nets met on one
  gcell column. They now stand in the gap between the columns, found from the
  macros' edges, or at their sinks' middle where a channel's sinks all lie in
  one column.

Worst top path of release 1.1
=============================

The top's worst setup path at ss in release 1.1 was the station 0 MBIST
compare, +0.458 ns in ``func`` and ``mbist``:

.. code-block:: text

    Startpoint: g_station[0].u_aligner.mbist_expected_reg
    Endpoint: g_station[0].u_aligner.mbist_mismatch_reg
       4.4868 ^ g_station[0].u_aligner.mbist_expected_reg/CLK (sdfrbp_1)   west_upper branch
       5.3907 v g_station[0].u_aligner.mbist_expected_reg/Q
      10.7789 v wire3378/X (buf_16)        15 buffers, 5.39 ns
      13.9616 ^ _7522_/Y (nor4_4)          compare tree
      15.3055 ^ hold5792/X (dlygate4sd3_1)
      15.4929 v g_station[0].u_aligner.mbist_mismatch_reg/D
      16.8321 ^ g_station[0].u_aligner.mbist_mismatch_reg/CLK   channel 3 branch
                                        0.4577   slack (MET)

The start register is not station 0's. It is the MBIST controller's
``mbist_expected`` register, which drives the expected bit of all eight
aligners' compare (32 bits each, 256 loads), and flattening names it after
the first aligner input that it drives. The name rule took it for station 0
logic, so it had no band, and the placer put it at the middle of its loads,
in the west band (it is clocked by the west upper branch). From there 15
repair buffers carry the bit across the SRAM block to station 0, the
farthest macro, in 5.39 ns, before the compare tree and a hold delay. The
path is wire, not logic: the compare itself is under 2 ns.

In the release build the register stands at (1087, 1035) um, at the west
band's edge beside the SRAM block's middle, since its loads in all eight
stations vote for the west band. A flow session on the final database and its
ss SPEF in the ``mbist`` mode (not the sign-off's own session) reads the same
path with 10 buffers and 3.59 ns from Q to the compare, and +2.141 ns of slack
(+2.095 ns to station 6, the worst of the eight). The new outline does not take
margin from it. The top's worst setup path at sign-off is now ``vis_ready`` to
the collector's ``read_baseline`` registers, +0.952 ns at ss.
