Top back end from placement towards GDS
========================================

This run took the top from placement against the routed strip's views through
scan stitching, the clock tree, global routing and detailed routing. The top
now reads the strip's final abstract and its ss, tt and ff Liberty views
(``build/strip_views_final``, written from ``build/correlator_strip/6_final.odb``),
so the top was synthesized and placed again against them. The stages were run
with ``make place scan cts route BLOCK=correlator_core THREADS=4``. Every stage
from the clock tree on times ss_100C_1v60 with max RC and ff_n40C_1v95 with min
RC together, with the strip's ss view at the slow corner and its ff view at the
fast one. The SRAM has a typical view only and the strip is timed by its
Liberty view, so every figure that rests on either is an estimate.

Placement against the final views gave a worst setup slack of +0.78 ns at ss
(+0.98 ns against the placed strip's views) and a design area of
3,434,619 um2 with the macros (66% of the core).

Scan chains
-----------

Each core chain runs from ``scan_in[5k+j]`` through chain j of strip k, as the
RTL wires it, and then through one segment of the top's own scan flops to
``scan_out[5k+j]``. The 2,997 top scan flops (2,870 on ``core_clk`` and 127 on
``ring_clk``; the 256 ``dout1_word`` capture flops are plain) are visited in
one tour of the bands around the strip stack: the east band north to south,
the south band east to west, the west band and the SRAM block south to north,
and the north band west to east, each as a serpentine over stripes. The
``ring_clk`` flops close the tour, and the tour is cut into 20 runs of
consecutive flops so that all of them fall in the middle of one segment. That
segment (chain 17) changes clock twice, each time through a
``sky130_fd_sc_hd__dlxtn`` lockup latch that is open while its launching clock
is low. Segments go to chains in order of the shortest detour from the strip's
scan_out pin to the segment and back to the core's port. No segment ends on a
synchronizer's first stage or hands one to a latch.

The script walks every chain again through the database after stitching and
stops unless each of the 2,997 flops is met once through its scan data pin.
The scan enable tree took 100 buffers. From ``reports/4_1_scan_chains.rpt``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Strip flops
     - Top flops
     - Lockup latches
     - Length
     - Top flop-to-flop wire (um)
   * - 0 to 16 and 18
     - 919
     - 150 (149 in chain 3)
     - 0
     - 1,069 (1,068 in chain 3)
     - 2,448 to 6,733
   * - 17
     - 919
     - 149
     - 2
     - 1,068
     - 4,302
   * - 19
     - 919
     - 149
     - 0
     - 1,068
     - 2,269

The lengths are within 0.09% of each other. The trace was seen to fail once
on a bad input: with one scan data pin of chain 4 disconnected in a scratch
copy of the script, it stopped with ``FLW-0109 chain 4:
u_core_reset.second_stage reaches 0 scan data pins``.

Clock tree
----------

``core_clk`` enters at the southwest corner. The port buffer becomes a
``clkbuf_16`` and drives a trunk with ``clkbuf_16`` repeaters east in the
channel under the SRAM block and north up the west band to the middle of the
strip stack. The last trunk buffer drives one straight run along the west
edge of the stack with a short stub to each strip's clock pin, so the four
strips share every buffer of the top tree. Ahead of it, one buffer starts the
``vis_*`` branch (up the spine and east along the north band, with no
balancing delay) and two hubs feed the other branches: the SRAM branch (the 16
SRAM clock pins and the 16 clock gates of the capture flops), and the other top
registers split by band into west upper and lower, north, east upper and lower
(reached through the channel at the stack's middle) and south. Each branch has
a root buffer at the middle of its sinks, reached by repeaters at most 800 um
apart, and TritonCTS builds the tree under that root. ``ring_clk`` gets its own
tree. Clock buffers placed inside a band join the band's group, since the
detailed placer keeps each band for its own cells.

After the trees the script reads the arrivals at ss (placement parasitics) and
puts ``clkbuf_2`` stages in front of each branch root until the branch's mean
reaches the strips' registers, taken as the strip pin arrival plus 2.45 ns,
the mean insertion inside the routed strip at ss (4,595 registers from 2.43 to
2.77 ns behind a ``clkbuf_4`` driver, read from the strip's final database and
SPEF). From ``reports/4_cts_balance.rpt`` (ns at ss, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Branch
     - Mean
     - Latest
   * - Strip clock pins
     - 2.31
     - 2.32
   * - Strip registers (pin + 2.45, estimate)
     - 4.76
     - about 4.97
   * - SRAM pins and gates; mean with the gated capture flops
     - 5.09
     - 4.43 (pins and gates)
   * - ``vis_*`` flops
     - 4.19
     - 4.19
   * - West upper, west lower
     - 4.97, 4.87
     - 5.25, 5.01
   * - North
     - 4.88
     - 4.94
   * - East upper, east lower
     - 5.06, 4.81
     - 5.10, 4.83
   * - South
     - 4.79
     - 4.79

The ``vis_*`` flops stay at 4.19 ns, under their 4.2 ns bound, and no sink is
past 6.0 ns. The spread from the ``vis_*`` flops to the latest gated capture
flops is about 1.2 ns, over the 0.8 ns skew limit.

Four trees came before this one. Each is read from the same balance report,
before the balancing delays:

.. list-table::
   :header-rows: 1

   * - Tree
     - Strip pins (ns)
     - Top registers, mean and latest (ns)
     - ``vis_*`` (ns)
   * - One tree for all top registers, trunk buffers every 400 um, a tap buffer per strip
     - 4.36
     - 6.42, 6.82
     - 4.31
   * - Branch roots at their sinks' middle, repeaters every 1,100 um
     - 2.60
     - 5.40, 5.80
     - 4.27
   * - Four band branches, repeaters every 800 um
     - 3.03
     - 3.81 to 6.02, 6.30
     - 4.69
   * - Branches fed ahead of the last trunk buffer, one hub
     - 2.30
     - 4.06 to 6.26, 6.55
     - 4.17
   * - Two hubs, west and east bands split in halves, east fed through the middle channel (this run)
     - 2.31
     - 3.95 to 5.06, 5.25
     - 3.99

Each ``clkbuf_16`` stage takes 0.35 to 0.5 ns at ss, so the stage count and
the load on each stage set the insertion. The tree builder moves the root of a
net whose sinks lie far away to their middle, which in the first tree left an
unbuffered 0.6 pF wire on the spine (0.87 ns), so each branch root is now
placed there and reached by repeaters. The spine's last buffer drove 0.46 pF
while it also fed the branches (0.81 ns), so the branches now start one stage
earlier.

Timing after the tree
---------------------

Setup and hold were repaired at ss and ff after ``::clock_tree_built`` was set
and the constraints read again (164 hold buffers). Worst slack from
``reports/4_cts_corners.rpt``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup ``core_clk``
     - Setup ``ring_clk``
     - Hold ``core_clk``
     - Hold ``ring_clk``
   * - ss, before repair
     - -0.39
     - -3.18
     - -1.43
     - +1.00
   * - ss, after repair
     - +0.12
     - -3.16
     - -0.11
     - +0.98
   * - ff, after repair
     - +1.89
     - -0.65
     - -0.25
     - +0.25

Every failing path after repair runs from a lockup latch to the scan data pin
of a flop in the other clock, in the functional mode::

  Startpoint: scan_lockup_17_0 (negative level-sensitive latch clocked by core_clk)
  Endpoint: u_bridge.held_write_data[2]_reg (rising edge-triggered flip-flop clocked by ring_clk)
                                    -3.159   slack (VIOLATED)
  Startpoint: scan_lockup_17_1 (negative level-sensitive latch clocked by ring_clk)
  Endpoint: u_collector.skid_data[15]_reg
                                    -0.108   slack (VIOLATED)   (hold, ss)

The Liberty setup check on a scan data pin has no condition on the scan
enable, so case analysis of ``scan_en`` = 0 does not remove it, and the two
clocks are timed against each other with 1.25 ns between edges. The paths are
false in the functional and MBIST modes, and need an exception in those
constraints (see Open).

Global routing
--------------

After the tree the first global routing pass ended with 43 overflowed tracks
(met1 1, met3 3, met4 39). A scratch pass that dumped every overflowed gcell put
them in three places::

  met4  x 1228 and 1235 um, 16 gcells   the west band column beside the strips
  met4  x 2622 um, 23 gcells            the east band column of the east feeds
  met3  x 828 um, y 1407 to 1435 um     the read channel of SRAM rows 0 and 1

The first two are the columns in which the trunk, the strip run and the branch
feeds all run north and south, so the clock nets stack in one gcell column
that holds 7 met4 tracks. Lower layer reserves (met3 0.15, met4 0.05) and 200
congestion iterations each left 5 to 7 overflowed gcells, and clock nets on
met2 to met4 left 6. Incremental routing after repair stopped on the overflow
with GRT-0232. For this trial only, the stage was run with the overflow
allowed (a switch in the global-route stage that skipped the repair at global
routing and left the overflow to the detailed router). That breaks the rule
that detailed routing starts with no overflow, so the switch is not in the
committed flow, and the committed top stops at global routing with GRT-0232.
Spreading the vertical clock lines over several gcell columns should clear
the two met4 columns.

Timing on the global routes, before any repair, read worse than after the
tree, as it did in the strip (``reports/5_1_grt_before_repair_corners.rpt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup ``core_clk``
     - Setup ``ring_clk``
     - Hold ``core_clk``
     - Hold ``ring_clk``
   * - ss
     - -1.85
     - -3.65
     - -1.00
     - +0.99
   * - ff
     - +2.11
     - -0.86
     - -0.49
     - +0.25

The worst setup path is one of clock skew. Its launching flop, in station 0's
aligner in the SRAM block, is clocked at 6.83 ns and its capturing flop in the
west band at 4.56 ns::

  Startpoint: g_station[0].u_aligner.run_start_reg
      6.828    6.828   clock network delay (propagated)
  Endpoint: aligned_data[23]_reg
      4.563   17.063   clock network delay (propagated)
                          -1.848   slack (VIOLATED)

The clock nets of the SRAM block detour around the macros, which the
placement estimate does not see, so the west branches arrive 1.5 ns later on
the global routes than after the tree and the latest sink passes 6.0 ns. The
worst hold paths are the lockup latch path above and scan shift paths between
the same branches (``aligned_data[25]_reg`` to ``aligned_data[22]_reg``,
-0.41 ns at ff). The west branches need their balance read on routed clock
nets (a global route of the clock nets alone inside the tree step) before
the delays are chosen.

In that run, antenna repair after global routing found 978 violations,
inserted 564 jumpers on 433 nets, found 614 and inserted 3,452 diodes. Each
round reroutes the changed nets incrementally, and after 33 such passes in
about 30 minutes it stopped with the same overflow error::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  Error: global_route.tcl, 45 GRT-0232

In the trial with overflow allowed, the diodes were left to the antenna
rounds after detailed routing.

Detailed routing
----------------

With the overflow left in, the stage saved ``5_1_grt.odb`` and detailed
routing started from it. The router cleared the overflow and ended its first
pass at 0 violations in about ten minutes (1,846 after the first optimization
iteration, 413 after the third, 6 after the eighth)::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 1391839 um.
  Total number of vias = 93570.

Its antenna check then found 781 nets (877 pins) over the rule, and the first
round placed 3,970 diodes. The second router pass over those changes had
18,869 violations after its first iteration and 13,647 in its second, and was
stopped there, so fill, the final database, the GDS,
the SPEF per corner, the layout picture and the whole sign-off were not
reached. ``make route BLOCK=correlator_core THREADS=4`` resumes from
``5_1_grt.odb``.

Sign-off so far
---------------

``signoff run signoff/correlator_core.toml --only lock,design,bench,coverage,mutants
--out build/signoff_core_full_function`` passed all five checks (figures
``bench_macs_per_cycle=136``, ``bench_dump_latency_cycles=157``,
``bench_mbist_cycles=2566``). ``signoff run signoff/correlator_core.toml --early
build/correlator_core/4_cts.odb --out build/signoff_core_full_early_cts`` passed
lock, constrained, sdc, exceptions and placement, with ideal clocks. The
configuration now names the routed strip's views and GDS and the run-time SRAM
abstract, and ``files.odb`` names ``6_final.odb``, which does not exist yet.

Open
----

- The antenna rounds after detailed routing (3,970 diodes in the first, which
  the router then met with 18,869 violations), fill, the final stage, the GDS, SPEF and layout picture, and the full
  sign-off run were not reached. 807 nets break the antenna rule after
  global routing, and which pins they end on was not analysed.
- Global routing after the tree overflows in the west band column beside the
  strips and in the east band column of the east feeds (met4) and in the read
  channel of SRAM rows 0 and 1 (met3). A trial that moved the feeds of the
  ``vis_*``, north, south and east branches to their own columns still left
  33 overflowed gcells, 12 of them in the west band column, so the trunk and
  the strip run there are the next suspects.
- The skew over all ``core_clk`` sinks is about 1.2 ns at placement
  estimates, over the 0.8 ns limit. The SRAM branch's gated capture flops and
  the west upper branch are the late end and the ``vis_*`` flops the early end.
  The tree figures after extraction (``make clock-report``) were not taken.
- The functional and MBIST constraints need an exception for the lockup
  latches, whose paths to the other clock's scan data pins are false while
  ``scan_en`` is 0.
- Flat timing across both levels was not run. The strip registers' arrivals
  above are the pin arrival plus the strip's own mean insertion.
- The ECO script, the clock report and the picture script have not been run.
