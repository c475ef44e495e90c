=================
Integration notes
=================

``correlator_core`` is delivered as a hardened block, and the correlator ASIC places
four of them, one per 80 MHz sub-band. Each core is 2,645.00 x 1,863.20 um
(release 1.2, 4.93 mm\ :sup:`2`) with its pins on all four edges (links west,
visibilities north, register ring east, clock, reset and test south). These notes
list what each core needs from the chip. Port behaviour
is specified in the interface document and the figures are derived in the plan.
Figures are plan figures unless they name a run record in ``runs/``.

Outline and pins
================

The abstract ``views/correlator_core/correlator_core.lef`` of release 1.2 is
2,645.00 x 1,863.20 um, with the origin at the southwest corner. Release 1.1's
outline of 2,764.60 x 1,928.48 um is superseded. Pin centres, read from that
abstract:

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``link_*`` of stations 0 and 1 (station 0 above), ten pins each
     - met3
     - y 1,820.02 to 1,847.22
   * - west
     - ``link_*`` of stations 2 to 5, in station order from the north
     - met3
     - y 904.74 to 962.54
   * - west
     - ``link_*`` of stations 6 and 7
     - met3
     - y 18.02 to 45.22
   * - north
     - ``vis_data``, ``vis_baseline``, ``vis_last``, ``vis_valid``, ``vis_ready``
     - met2
     - x 2,536.21 to 2,604.29
   * - east
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - met3
     - y 1,736.38 to 1,761.54
   * - south
     - ``core_clk``, ``core_rst_n``
     - met2
     - x 26.45 and 27.37
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``mbist_*``
     - met2
     - x 1,105.15 to 1,145.63

Antennas
--------

The chip's antenna check reads no metal inside the core, so the abstract's
pins state values that count it (``doc/handoff.rst``, Views): each input a
gate area less the share of the limit that the core's own metal on its net
takes, and each output its driver's diffusion only where the driver joins
the pin at the pin's layer or below. In release 1.5, 35 outputs state no
diffusion, and the chip's check judges their nets as undriven, which may
ask for diodes that the layout does not need. No antenna check of a chip
with the core's layout laid in was run here.

Clocks
======

- ``core_clk`` is 80 MHz, taken from the sample clock, and enters at the southwest
  corner, which should face the chip's clock receiver. Its port is driven by a
  ``sky130_fd_sc_hd__clkbuf_4`` in the core's own timing.
- ``ring_clk`` is 25 MHz and asynchronous to ``core_clk``. The four cores' ring
  clocks come from one source.
- In scan shift both clocks run at 40 ns.
- Both clocks must run whenever a reset is applied.

The core's insertion is planned at about 4.5 ns at ss (the limit is 6.0 ns), and at
most 4.2 ns at the ``vis_*`` output flops. The registers of each ``core_clk`` port
are kept within 0.3 ns of their own mean arrival. The Liberty view gives the
measured figures once the tree is built.

Port timing
===========

Every input is assumed driven by a ``sky130_fd_sc_hd__buf_2`` and every output
loaded with 20 fF. The chip's side of each port must meet these delays.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Ports
     - Clock
     - Budget for the chip
   * - ``link_*``
     - ``core_clk``
     - change between 0.1 ns and 5.6 ns after the edge
   * - ``vis_ready``
     - ``core_clk``
     - change between 0.1 ns and 6.5 ns after the edge
   * - ``vis_*`` outputs
     - ``core_clk``
     - captured by the chip with up to 6.3 ns of setup and no hold
   * - ``ring_in_*``
     - ``ring_clk``
     - change between 0.1 ns and 16 ns after the edge
   * - ``ring_out_*``
     - ``ring_clk``
     - captured with up to 16 ns of setup and no hold
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 16 ns on each side in shift at 40 ns (40% of the period); 1 ns in
       ``func`` and ``mbist``, where they carry nothing that the chip uses
   * - ``mbist_done``, ``mbist_fail``
     - ``core_clk``
     - captured with up to 40% of the period of setup (5.0 ns at 80 MHz), static
       once MBIST is done
   * - ``mbist_start``
     - asynchronous
     - high and low for at least 2 ``core_clk`` cycles each
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     - low for at least 200 ns
   * - ``scan_en``, ``test_mode``
     - static
     - constant in each mode

Every budget counts from the mean clock arrival at the core's registers, so the
chip should balance its clock tree to the core's insertion. The ``vis_*`` outputs
are also held to their budget counted from the ``core_clk`` port, so they work
without that balance. Hold on ``link_*`` and ``vis_ready`` needs the chip to launch
them from a clock balanced to the core's input registers, or to add the difference
as delay on its side.

Between neighbouring cores ``ring_out_*`` drives the next core's ``ring_in_*``. The
two budgets take 32 ns of the 40 ns period, so the wire and the ring-clock skew
between neighbours must fit in the remaining 8 ns less 0.4 ns of uncertainty.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous, and each must be
held low for at least 200 ns (5 ``ring_clk`` periods, 16 ``core_clk`` cycles) with
both clocks running. They may be applied together or apart, to one core or to all.

- A core reset alone returns every register to its reset value and stops
  correlation, MBIST and the output. The ring keeps passing frames, and an access to
  that core returns status 0x02 (core in reset) without being performed.
- A ring reset alone clears the ring node and loses the frame it held. Correlation
  and the registers are not disturbed.
- A register access that meets either reset is performed whole or not at all.

After a core reset the core is idle until CONTROL.enable is written. ``mbist_start``
must be low for at least 5 ``core_clk`` cycles after ``core_rst_n`` rises, and then
rise, to start MBIST. After a ring reset the master sends the first byte of a frame no
earlier than the third ``ring_clk`` edge after ``ring_rst_n`` rises. The exact rules
are in the interface document.

Register ring
=============

The four cores sit in series on one ring, and the ring master reaches each by its
position. The first core after the master takes frames with hop count 0, the next 1,
and so on. Cores are identical, so the chip has nothing to strap.

- A frame is 7 bytes: hop count, command {write, address[6:0]}, status (sent as
  0x00), and 4 data bytes, least significant first.
- The master keeps one frame in flight and leaves at least one idle cycle between
  frames.
- A passing frame is delayed 7 cycles by each core, and the addressed core sends it
  on within 16 cycles after its last byte. A frame comes back within about 60
  ``ring_clk`` cycles on a ring of four, and a master time-out of 64 cycles covers it.
- A served frame comes back with status 0x01 or 0x02 and hop count 0xFF less the
  number of cores after the one that served it. A frame with hop count 4 or more
  comes back unserved, 4 lower.

To set up a core the master writes BLOCK_LENGTH and STATION_DELAY[0..7], then
CONTROL.enable = 1. Samples presented after that frame has come back with status 0x01
belong to the run. Delay and length writes take effect only at the next enable, and
STATUS (alignment, framing and dropped-block count) is read and cleared over the
same ring.

Data interfaces
===============

- The eight station links have no backpressure. Each station gives one sample per
  cycle on ``link_data``, with ``link_valid`` and ``link_start``, and station 0's
  start frames the blocks. Other stations' starts are only compared with it.
- Visibilities leave on a 64-bit valid/ready interface with an 8-bit baseline index
  and ``vis_last``, 136 beats per block. With ``vis_ready`` held high no block is
  dropped, the last beat of a block leaves within 180 cycles (about 158) of the
  block's last sample entering the array, and the core sustains 136
  multiply-accumulates per cycle. A block of 256 samples can wait about 100 cycles
  for ``vis_ready`` before the next one is dropped.

Test
====

Scan. Each core has 20 chains of 1,068 to 1,069 flops between
``scan_in[19:0]`` and ``scan_out[19:0]``, listed in the scan and MBIST notes
(doc/test.rst).
Shift runs with ``scan_en`` = 1 and ``test_mode`` = 1, both clocks at 40 ns in
phase, and takes about 40 us per load. With ``test_mode`` = 1 the reset pins act
on the registers directly, so the tester releases them away from the clock edges.
The SRAM port-1 read capture flops are not on the chains and are tested by MBIST.
After scan, both resets must be applied with ``test_mode`` = 0 before functional
use or MBIST, since every register holds shifted data. The scan and MBIST notes
(doc/test.rst) give the chains, the shift procedure and the MBIST status for the
test team.

MBIST. Run in functional clocking with ``scan_en`` = 0 and ``test_mode`` = 0.

1. Leave CONTROL.enable at 0, as it is after reset.
2. With ``mbist_start`` low for at least 5 ``core_clk`` cycles since ``core_rst_n``
   rose, and at least 2 since it last fell, raise it and hold it for at least 2
   cycles.
3. Wait for ``mbist_done``, at most 4,000 ``core_clk`` cycles (about 2,570).
4. Read ``mbist_fail``, the OR over the eight macros, or the MBIST register over the
   ring for the fail bit of each macro.

The four cores can run MBIST at the same time from one common ``mbist_start``.
``mbist_start`` is ignored while a core is enabled, so MBIST never disturbs
correlation. Samples left in the SRAMs by MBIST are never used.

Power
=====

The core's supply pins are met5 straps over the whole block, and the chip's grid
connects to them. Inside the core the static drop is held to 3% (2.0% in the top,
1.0% in the strips), so the chip's own drop to the core's pins comes on top of that.
Each of the eight SRAM macros is taken at 8 mW.

Partition budgets
=================

The strip's port budgets are split from one cycle. A path between two strips,
or between the top and a strip, has three parts: the sender's share from its
clock to the pin, the wire from pin to pin, and the receiver's share from the
pin to its capturing register with setup. The three fit the 12.1 ns that the
12.5 ns period leaves after 0.4 ns of uncertainty. A strip's input budget is
the 12.1 ns less the receiver's share, and its output budget is the 12.1 ns
less the sender's share, so each strip is held to its own share, and two strips
that each meet their own budgets also meet the flat path. Where the top is the
other side, its share is the rest of the cycle, wire included. For hold, the receiver states the earliest arrival it takes and pads
its own inputs for it, and the sender's output budget follows from that.

The uses below come from ``make port-budgets`` on the build of 54527d1, read
with both levels' SPEF joined at the strip pins (``runs/flat_parasitics.rst``).
Each share keeps a margin over its use. On the top's side it is at least 1 ns,
since the top is placed again against new strip views: ``dump_shift`` grew by
0.83 ns between the build of 54527d1 and the build of the first new budgets.
A strip's own share keeps 0.5 ns, and each hold share 0.2 ns.

.. list-table:: Setup, func, at ss (ns)
   :header-rows: 1

   * - Path
     - Sender's share (used)
     - Wire (used)
     - Receiver's share (used)
     - Input budget
     - Output budget
   * - Stream, strip to strip (``down_``, ``up_``)
     - 2.3 (1.790)
     - 0.2 (0.013)
     - 6.8 (6.260)
     - 5.3
     - 9.8
   * - ``row_``, top registers to strip
     - 4.8 with the wire (3.747)
     -
     - 7.3
     - 4.8
     -
   * - ``dump_shift``, collector to strip
     - 5.0 with the wire (3.374)
     -
     - 7.1
     - 5.0
     -
   * - ``core_rst_n``, reset_sync to strip
     - 7.0 with the wire (6.194)
     -
     - 5.1 (about 4.5)
     - 7.0
     -
   * - ``scan_in``, test pins to strip
     - 4.8 with the wire (3.773)
     -
     - 7.3
     - 4.8
     -
   * - ``dump_data``, strip to collector
     - 5.8
     - 6.3 with the collector (5.238)
     -
     -
     - 6.3
   * - ``scan_out``, strip to the top's scan registers
     - 5.85
     - 6.25 with the registers (4.909)
     -
     -
     - 6.25

The stream's sender share is the neighbour's output register, its port buffer
and the offset between the two strips' mean clock arrivals, and the receiver's
share is the input buffer, the multiply logic and the first register's setup.
The 2.8 ns that the stream's shares leave stay unassigned. ``core_rst_n`` keeps
0.8 ns over its use, not 1 ns, since the strip's reset tree and its recovery
check take about 4.5 ns of the rest (worst recovery +0.563 ns at ss with a
7.0 ns budget, runs/strip_budgets.rst). ``dump_shift`` keeps 1.6 ns. In
``shift`` (40 ns) the same budgets apply, except ``scan_in`` at 20 ns (18.773 ns
used: the top's 16 ns scan_in budget and its wire) and ``scan_out`` at half the
period.

.. list-table:: Hold, func, at ff (ns)
   :header-rows: 1

   * - Group
     - Used
     - Budget
   * - Stream inputs
     - -0.005
     - -0.25
   * - Stream outputs
     - +0.451
     - +0.30, the receiver's 0.25 ns and 0.05 ns of hold uncertainty
   * - ``row_``
     - +0.045
     - -0.20
   * - ``dump_shift``
     - +0.246
     - 0.0
   * - ``core_rst_n``
     - +1.076
     - +0.85
   * - ``scan_in``
     - +0.141
     - -0.10
   * - ``dump_data``
     - +0.309
     - +0.10
   * - ``scan_out``
     - +0.075
     - -0.15

Each input group is driven in the strip's constraints by the weakest cell that
drives it at the top, and each output group is loaded with its largest load
beyond the pin at the top plus 25%:

.. list-table::
   :header-rows: 1

   * - Group
     - At the top
     - In the strip's constraints
   * - ``row_``, ``down_in_``, ``up_in_``
     - ``sdfxtp_1`` to ``sdfxtp_4``, ``sdfrbp_1``, ``sdfrbp_2``, ``buf_2`` to ``buf_8``, ``clkbuf_8``
     - ``sdfxtp_1`` (Q)
   * - ``dump_shift``, ``scan_in``
     - ``buf_4``, ``buf_6``, ``buf_8``, ``clkbuf_8``
     - ``buf_4``
   * - ``core_rst_n``
     - ``buf_2``, ``buf_6``, ``buf_8``
     - ``buf_2``
   * - ``down_out_``, ``up_out_``
     - at most 22.4 fF
     - 30 fF
   * - ``dump_data``
     - at most 99.6 fF
     - 125 fF
   * - ``scan_out``
     - at most 77.2 fF
     - 100 fF

The clock's tree tap is a ``clkbuf_16`` and the test controls are driven by
``buf_12`` and ``buf_16``. Sign-off takes no port driver stronger than drive 8,
so these keep ``clkbuf_4`` and ``buf_2``, which are weaker. ``strip_index`` is tied
by ``conb_1`` cells and keeps ``buf_2``.

Release 1.0 had budgets that the top exceeded on 9 of 11 groups (up to 4.7 ns
on the stream outputs), since they took each stream as flop to flop. The
figures that ``make port-budgets`` reads on the release build are in the
release notes.

Estimates
=========

The SRAM macros come with typical-only timing and no power model of their own. The
SRAM read-path margin, the 8 mW per macro and any SRAM figure at the slow or fast
corner are therefore estimates, and MBIST at speed at ss rests on the same model.

Spare cells and metal-only changes
==================================

Both levels hold spare cells: groups of gates, buffers, a hold delay cell,
flops of each reset kind that the level uses and a clock gate, each group
with its inputs on a tie cell and its outputs open (plan, Spare cells and
metal-only ECOs). They are off the scan chains and the clock tree, never
switch, and add leakage alone. Their positions and use are listed in
``doc/spare_cells.rst``. A fix after the base layers are made is applied as a
metal-only change to the top's signed-off base (``doc/eco.rst``), and every
base layer of the core's GDS then stays as the chip was made with it. Each
release names the change lists applied to its base.

Hand-off
========

Each release gives the core's GDS, LEF, Liberty, netlist, SPEF and the SDC of each
mode (``func``, ``shift``, ``mbist``), with the scan and MBIST description
(doc/test.rst). The hand-off notes (doc/handoff.rst) list each file, its size, its
top cell and how it is built. The README of the release states whether it is
signed off and which targets are still open.
