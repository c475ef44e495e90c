Top-level placement at ss_100C_1v60
====================================

commit: (to be filled)

Run: ``make place image BLOCK=correlator_core THREADS=4``, which first builds
the macro views (``make core-views``): the SRAM copies in
``build/correlator_core/sram`` from ``flow/lib/sram_views.tcl``, and the
strip's abstract and slow timing view in ``build/strip_views``, written by
``flow/lib/views.tcl`` from ``build/correlator_strip/3_place.odb``. The SRAM
half-cycle report comes from ``make global_route``, which reports the read
paths on the placed database before it routes. Timing is at ss_100C_1v60 with
ideal clocks, scan flops and clock gates in, 5% OCV, 0.4 ns setup uncertainty
and wire parasitics estimated from placement. The SRAM has a typical view only
and the strip is timed by a view of its placed database, so every slack on a
path through either is an estimate.

The top synthesized to 7,541 cells, the eight SRAMs and four strips among them. Scan
replacement turned 2,997 flops into scan flops and left the 256 SRAM read
capture flops plain. The floorplan drew a die of 2764.60 x 1928.48 um. After
port buffers, placement buffering and repair the top holds 8,605 logic cells
(132,150 um2) and 24,829 taps, together 8.3% of the core area outside the
macros.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, worst slack (ns)
     - TNS (ns)
     - Hold worst slack (ns)
     - Global-route overflow
   * - First global placement, strip view with clock tree arcs
     - -8.45
     - -1,619.74
     - -13.20
     - not run
   * - East band 120 um
     - 0.00, +0.48
     - 0.00
     - +0.42
     - 56
   * - East band 180 um (this record)
     - 0.00, +0.98
     - 0.00
     - +0.43
     - 0

The worst setup path is the visibility output's ready input, whose budget
leaves 6.0 ns for the collector's skid logic::

  Startpoint: vis_ready (input port clocked by core_clk)
  Endpoint: vis_data[57]_reg (rising edge-triggered flip-flop clocked by core_clk)
                                    11.360   data required time
                                   -10.376   data arrival time
                                     0.984   slack (MET)

SRAM read path
--------------

The macro launches ``dout1`` after the falling edge of ``clk1``, so each
capture flop gets half a cycle. All 256 read pins drive exactly one
``dout1_word`` flop data pin, with nothing between them
(``reports/3_place_sram_read.rpt``). The worst of these paths::

  Startpoint: g_station[6].u_aligner.u_ram.u_sram
              (falling edge-triggered flip-flop clocked by core_clk)
  Endpoint: g_station[6].u_aligner.dout1_word[5]_reg
    6.250   clock core_clk (fall edge)
    6.673 v g_station[6].u_aligner.u_ram.u_sram/dout1[5]
    6.674 v g_station[6].u_aligner.dout1_word[5]_reg/D (sky130_fd_sc_hd__dfxtp_1)
   11.839   data required time
    5.165   slack (MET)

The 5.2 ns of slack is what the clock tree may spend on skew between the
macro's ``clk1`` and the gated clock of its capture flops. It rests on the
typical SRAM view with a 10% derate, and is an estimate.

Decisions
---------

- The strip's timing view is written from its placed database, before the
  strip has a clock tree. The timing model still timed its clock as
  propagated through one unbuffered net to every register and wrote clock tree
  path arcs of 15.1 and 19.4 ns. The first global placement then read -8.45 ns
  on every strip input (``macro clock tree delay -15.127``). Those arcs are
  now left out of a view taken before the tree, which matches the ideal clocks
  of the top at this stage.
- The constraints named the bridge's held read data by a pattern that the
  flattened netlist does not carry, since those flops take the name of the
  core's ``ring_read_data`` net, and the register search stopped on the
  ``NULL`` net of an unconnected ``Q_N`` when read from a database. Both are
  fixed in ``constraints/correlator_core``. No delay or exception changed.
- The flow's endpoint check stopped global placement on the 20 scan outputs,
  which the strips' unstitched chains leave with no timed path, and on three
  synchronizer first stages that a set_max_delay from an asynchronous input
  bounds. The check now counts both kinds apart, and still fails on a first
  stage whose set_max_delay is removed.
- With a 120 um east band, the 448 dump wires converging on the collector
  overflowed global routing in 53 gcells of the band (``runs/core_congestion.rst``).
  The band is now 180 um wide, which also moved the worst placed slack from
  +0.48 to +0.98 ns.

The floorplan check passed every item on this database::

  PASS sram_placement: 8 macros, rows from north MX R0 MX R0, read faces south north south north
  PASS sram_keep_outs: smallest clearance of a pinned SRAM face 60.26 um (g_station[0].u_aligner.u_ram.u_sram east), limit 60
  PASS clock_corner: nearest macro 61.35 um from the southwest core corner (g_station[6].u_aligner.u_ram.u_sram)
  PASS strip_stack: 4 strips, channels 29.92 29.92 29.92 um, allowed 27.28 to 30
  PASS pin_sides: 222 of 222 pins on their edge
  PASS scan: 3253 flops, 2997 scan, 256 excepted (SRAM read capture), scan_chain_count 20, not stitched yet
  PASS taps: 24829 taps, 2417 of 2417 rows tapped

The early sign-off run (``signoff run signoff/correlator_core.toml --early
build/correlator_core/3_place.odb``) ended SIGNOFF PARTIAL with lock,
constrained, exceptions, sdc and placement passed and nothing failed. It had
no Liberty for the strip, so paths into and out of the strips were not judged
there.

Each new check was seen to fail once on a bad input: the read-path check
stopped with FLW-0080 when a buffer was put on one ``dout1`` net in a scratch
session, the scan exclusion stopped with FLW-0051 on a pattern that matched no
flop, the SRAM view generator stopped on a Liberty file without the slew
limits, and the endpoint check stopped with FLW-0010 on the MBIST start
synchronizer once its set_max_delay was taken out of a copy of the
constraints.

Open
----

- Seven pins are over the 1.5 ns slew limit after placement (worst 1.71 ns at
  ``_5717_/Y``) and two outputs are over their capacitance limit, because
  detailed placement moved cells after repair (up to 198 um). In the 120 um
  run the moved cells were station logic that global placement had put inside
  the west band, a region that the detailed placer keeps for its own group.
  With global-route parasitics 152 pins are over the slew limit. Repair after
  the clock tree and at routing should take these, and none was rerun here.
- Not checked here: the clock tree, hold at the fast corner, the shift and
  MBIST modes, flat timing across the strips, and scan stitching.

.. image:: correlator_core_place.png
