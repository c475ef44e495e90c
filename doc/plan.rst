====================================
Bellinghamite-XC implementation plan
====================================

Bellinghamite-XC is a 16-input cross-correlator core for one 80 MHz sub-band of the
radio-telescope correlator ASIC, which carries four of them. It is built in sky130hd
and runs at 80 MHz. Eight dual-polarization stations deliver one complex 2-bit
sample per input per cycle. Each station is delayed in its own SRAM, the sixteen
inputs feed a folded 8 x 17 grid of complex multiply-accumulate cells, and at each
block boundary the 136 sums leave through shadow chains and a valid/ready output. The
grid is built from four copies of one hardened partition, ``correlator_strip``, under
the top ``correlator_core``.

This note gives the function, the structure, the floorplan, the clock and power plans
and the test plan, and derives the main sizes and margins. The ports, registers and
the behaviour at every point where requests meet are specified in the interface
document. Figures marked as estimates rest on synthesis guesses or on the
typical-only SRAM model. A figure taken from a run names the record in ``runs/``
that holds it.

Function
========

Samples and products
--------------------

Each input sample is an I/Q pair of 2-bit codes {sign, magnitude}, with 00 = +1,
01 = +3, 10 = -1 and 11 = -3. Station ``s`` carries input ``2s`` (polarization A) and
input ``2s+1`` (polarization B). Cell (i, j), with i <= j, accumulates
x\ :sub:`i` conj(x\ :sub:`j`). With a = x\ :sub:`i` and b = x\ :sub:`j` the real
part is aI bI + aQ bQ and the imaginary part is aQ bI - aI bQ, each in [-18, 18].
The 136 products of the triangle, autocorrelations included, are formed every cycle,
so the core performs 136 complex multiply-accumulates per cycle (10.9 G per second
at 80 MHz).

Accumulator width
-----------------

The accumulator width is set once, here. Everything else in the documents that
depends on it is written in W or derived in the table below.

.. list-table::
   :widths: 30 70

   * - ``ACC_WIDTH`` (W)
     - 28 bits, the accepted width whose first-synthesis cell count comes nearest
       the specification's 85,500 cells (see Sizing)

A block of N samples can sum to 18 N, so the longest block that cannot overflow a
signed W-bit accumulator is floor((2\ :sup:`W-1` - 1) / 18) samples. Every product
is even, so bit 0 of every sum is 0. The cell therefore keeps each accumulator and
each half of its shadow register as W - 1 bits and puts bit 0 back as 0 at the
chain output.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Rule
     - At W = 28
   * - Longest block without overflow
     - floor((2\ :sup:`W-1` - 1) / 18)
     - 7,456,540 samples
   * - MAX_BLOCK_LENGTH, the top of the BLOCK_LENGTH range
     - min(32,768, that bound)
     - 32,768, the cap
   * - Full-scale sum of the longest block
     - 18 x MAX_BLOCK_LENGTH
     - 589,824, 21 bits signed
   * - Accumulator and shadow bits per cell
     - 2 (W - 1)
     - 54
   * - ``dump_data`` per row {imaginary, real}
     - 2 W
     - 56 bits, 112 per strip
   * - ``vis_data`` sign extension per half
     - 32 - W copies of bit W - 1
     - bits [31:28] and [63:60]

Blocks
------

Blocks are framed by station 0's block start. Every block of 256 to
MAX_BLOCK_LENGTH samples returns 136 visibilities in 136 output beats. A block that
ends early (a disable, an early start or MBIST) still ends with a ``last`` that
clears the accumulators, but with ``keep`` = 0, so nothing of it is output and no
partial sum is carried into the next block. Samples outside a block are marked
invalid, and a product is zero unless both of its stations are valid.

Grid mapping
============

Folded row k (0 to 7) holds triangle row k in columns c = k+1 to 16, with j = c - 1,
and triangle row 15-k in columns c = 0 to k, with j = 15 - c. Four streams feed the
grid.

.. list-table::
   :header-rows: 1
   :widths: 18 16 34 32

   * - Stream
     - Carries
     - Enters
     - Used by
   * - A\ :sub:`k`
     - x\ :sub:`k`
     - west edge of row k
     - cells c > k
   * - B\ :sub:`k`
     - x\ :sub:`15-k`
     - west edge of row k
     - cells c <= k
   * - D\ :sub:`c`, c = 1..16
     - x\ :sub:`c-1`
     - north edge of column c, flows south
     - rows k < c
   * - U\ :sub:`c`, c = 0..7
     - x\ :sub:`15-c`
     - south edge of column c, flows north
     - rows k >= c

Every cell registers each stream that passes it, one stage per hop. The entry skews
are k for A\ :sub:`k`, 7-k for B\ :sub:`k`, c for D\ :sub:`c` and c for
U\ :sub:`c`. Cell (k, c) then sees A\ :sub:`k` and D\ :sub:`c` after k + c stages,
and B\ :sub:`k` and U\ :sub:`c` after 7 - k + c stages, so both operands of every
cell carry the same sample. The wavefront spans 23 cycles, from cell (7, 0) two
cycles after the framer to cell (7, 16) 25 cycles after it. Only columns 0 to 7
carry B and U, and only they need to know their row, which comes from the strip's
``strip_index`` input (tied at the top). Row streams carry data, valid, ``last``
and ``keep``, and column streams carry data and valid.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit
     - Copies
     - Function
   * - ``station_aligner`` with ``alignment_ram``
     - 8
     - Packs three 10-bit samples into each 32-bit word and delays the station by
       STATION_DELAY (0 to 500) in its 256 x 32 SRAM, 768 samples of storage.
       Port 0 writes once every three cycles and port 1 reads a trailing word once
       every three cycles. A fill counter keeps valid and start at 0 until the run's
       own samples arrive. It also holds the port-0 read capture flops and the
       compare that MBIST uses.
   * - ``block_framer``
     - 1
     - Frames blocks on station 0's start, flags mismatched stations and bad starts,
       counts BLOCK_LENGTH positions, tags the last and sets ``keep`` only if the
       collector is idle.
   * - ``edge_feeder``
     - 1
     - Holds the row, north-bus and south-bus skew registers. The north-bus
       registers are spread along the bus, so the bus pipeline is part of each
       column's skew.
   * - ``correlator_strip``
     - 4
     - Two folded rows of 17 ``correlator_cell`` (34 cells), passing the row and
       column streams on and ending two shadow chains at its east edge.
   * - ``visibility_collector``
     - 1
     - Drains row chains 0 to 7, 17 beats each, adds the baseline index and
       ``vis_last``, and drives ``vis_*`` through an output register with a skid
       stage.
   * - ``mbist_controller``
     - 1
     - Sequences March C- on all eight macros at once, on both ports, and keeps a
       sticky fail bit per macro from the aligners' compares.
   * - ``ring_node``, ``ring_bridge``, ``register_bank``
     - 1 each
     - Register ring node in ``ring_clk``, addressed by hop count, a four-phase
       handshake into ``core_clk``, and the registers.
   * - ``reset_sync``, ``sync_cell``, ``clock_gate``
     - as needed
     - Wrappers for the reset synchronizers, the two-flop synchronizers and the
       kit's integrated clock gate.

The cell multiplies, adds the product into its real and imaginary accumulators in
one cycle, clears them on every ``last`` and loads its shadow register on
``last & keep``. A load wins over a chain shift in the same cycle. The accumulator
loop is the cell's critical path. A ripple carry over the 27 stored bits would take
more than 20 ns at ss (estimate), so the adder is a carry-select structure (the
reference note on ripple-carry and carry look-ahead adders, section Block (group)
generate and propagate for a 4-bit block). The low five bits, as wide as the
halved product, ripple. The high bits can only stay, rise by one or fall by one, so
both changes are formed with 4-bit block look-ahead beside the low add, and the low
carry and the product sign pick one. The loop has 12.5 - 0.4 = 12.1 ns less about
0.7 ns clock to output and 0.3 ns setup, which is 11.1 ns, or about 10.6 ns after
the 5% derate.

Latency
=======

All latencies are fixed, in ``core_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - Cycles
     - Name
   * - Link port to aligner output
     - STATION_DELAY + 8
     - ALIGN_LATENCY = 8
   * - Aligner output to framer output (the sample enters the array)
     - 2
     - FRAME_LATENCY
   * - Framer output to the strip edge, stream with skew s
     - 2 + s
     - FEED_LATENCY = 2
   * - Operands at a cell to its accumulator and shadow
     - 2
     - CELL_LATENCY
   * - Last sample in the array to the first read of row 0
     - 21
     - DRAIN_DELAY

Let t be the cycle in which a block's last sample leaves the framer. Cell (k, 16)
sees its last operands in t + 18 + k and holds the sums in its shadow in t + 20 + k,
so row 0 is read from t + 21 and row k is complete well before its turn at
t + 21 + 17k. With ``vis_ready`` high the 136 beats are read back to back, and the
last is read in t + 21 + 135 = t + 156. The output register and the skid stage add
about two cycles, so ``vis_last`` is accepted in about t + 158. That leaves 22 cycles
against the specification's limit of 180.

The collector is busy from the kept ``last`` until its 136th read, about 156 cycles,
while the shortest block is 256 cycles. With ``vis_ready`` held high no block is
dropped, and a block of 256 samples tolerates about 100 cycles of ``vis_ready`` low
before the next one is dropped.

Floorplan
=========

Strip
-----

The strip outline is sized from the synthesized, scan-inserted cell area at 50%
utilization and an aspect ratio of 4:1, so its height is sqrt(area / 0.5 / 4). At
W = 28 the area is estimated at about 230,000 um\ :sup:`2`, which gives about
1,360 x 340 um. The floorplan script draws the outline from the synthesized area,
and the outline is fixed at RTL freeze (see RTL freeze below): a die of
1,304.56 x 334.56 um and a core of 1,295.36 x 323.68 um. Each of the 17 columns is then 76.2 um
wide and each row 161.8 um tall.

The strip routes on met1 to met4. Its pins follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - west
     - ``row_*`` (the two rows' A and B streams), ``core_clk`` at mid-height,
       ``core_rst_n``, ``strip_index``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
   * - north
     - ``down_in_*`` and ``up_out_*``
   * - south
     - ``down_out_*`` and ``up_in_*``
   * - east
     - ``dump_data``, ``dump_shift``

Each column's north pin lies at the same x as its south pin, so one strip's outputs
sit exactly over the next strip's inputs. All four strips are placed R0 and stacked
north to south. The strip pitch is rounded down to whole rows, so the channels are
29.92 um and the stack is 4 x 334.56 + 3 x 29.92 = 1,428.0 um tall.
Each boundary between strips is crossed by 120 stream bits (80 going south on D, 40
going north on U), beside nothing else, since the dump chains leave at the east edge.

SRAM block
----------

The macro is 479.78 x 397.5 um. Port 0 has ``din0``, ``dout0``, ``wmask0``,
``clk0`` and ``addr0[0]`` on the bottom face and the rest of its address and
controls on the left. Port 1 has ``dout1``, ``clk1`` and ``addr1[0]`` on the top
face, ``addr1[3:1]`` and ``csb1`` on the right and ``addr1[7:4]`` on the bottom, so
every face carries pins: 74 on the port-0 face, 34 on the port-1 face, 9 on the
left and 4 on the right. Each pinned face keeps a channel to its neighbour or to
the core edge, sized below, and no such face is put against the core edge.

The eight macros stand in two columns of four. Counting rows from the north, rows 0
and 2 are mirrored (MX) and rows 1 and 3 are R0. Rows 0 and 1 then face their read
faces into one common channel, rows 2 and 3 likewise, rows 1 and 2 share the write
channel between them, and the outer rows turn their 74-pin port-0 face outward.

Station s uses the macro in row s / 2, counted from the north, and in the west
column for even s and the east column for odd s. Its aligner (packing, ``dout1`` capture, unpacking,
MBIST muxes and compare) is placed in the channels beside its own macro, so the
968 macro signal pins never cross the block. Each aligner exchanges 37 wires
with the rest of the top: 11 out (aligned data, valid, start and fill), 2 run
controls, the 9-bit delay from the register bank and 15 MBIST wires.

Top
---

The top routes signals on met1 to met4 and carries power on met5. The SRAM
block sets the height, the strip stack and its two bands the width. The strip
stack of 1,428.0 um is centred on the height, 206.7 um from each core edge,, and the north band (north bus and
D skew registers) and the south band (south bus and U skew registers) share the
rest. The north band runs on over the east band to the east edge, and its east
end holds the ring node, the bridge and the register bank beside the ring pins,
and the ``vis_*`` output registers under their pins.
The register bank's wires to the framer and the aligners then cross the stack in
the north band rather than in a channel between strips. ``core_clk`` and
``core_rst_n`` enter on the south edge inside the SRAM block's west channel,
with the nearest macro a south edge channel above them.

Top outline
-----------

Release 1.1 drew every SRAM channel 60 um wide and both bands 180 um, once, and
its die of 2,764.60 x 1,928.48 um carried about 1.9 mm\ :sup:`2` of free core
for 193,602 um\ :sup:`2` of cells. The outline is now sized from what crosses
each channel and band. A channel along the rows is crossed by wires on met1
and met3, a channel or band along the columns by wires on met2 and met4. After
the global router's reserves (``routing_layer_adjustments``: 0.55, 0.45, 0.1
and 0.1 on met1 to met4) a horizontal channel offers 2.65 tracks per um (met1
and met3 at 1.32 each, 18.3 per 6.9 um gcell) and a vertical one 2.17 (met2
1.20, met4 0.98, 15.0 per gcell). We size each dimension so that its busiest
cut uses at most 90% of that supply at its drawn width, and the cells in it stand at most at 40%
of its rows. The demand is the number of nets whose global route crosses a
cut, read by ``scripts/channel_demand.py`` at every gcell along the channel,
first on the global route of release 1.1 and then on that of the new outline
with a 130 um east band (``runs/core_outline.rst``).

What crosses each one:

- Outer channels (north and south edge). Two port-0 faces of 74 pins each, the
  link pins and packing of two stations, and their MBIST muxes and ``dout0``
  compare. Along the channel run the west station's 37 wires and the MBIST
  control to the west band. The worst cut carried 89 nets in release 1.1 and
  68 on the new outline: 68 / (0.9 x 2.65) = 29 um of routing, and
  8,000 um\ :sup:`2` of cells over the 960 um of two faces need 21 um of rows
  at 40% plus the 5 um halo. We keep 35 um, which leaves room for the 148 pin
  drops of the two faces.
- Read channels (rows 0-1 and 2-3). Four port-1 faces (136 pins), the 128
  ``dout1`` capture flops, their clock gates and leaf buffers, the unpacking
  and four stations' 37 wires each. The worst cuts carried 157 and 131 nets in
  release 1.1, and 144 and 131 on the new outline: 144 / (0.9 x 2.65) = 61 um
  and 55 um. The setting is 55 um, and the floorplan, which only rounds a
  channel up when it puts each macro's top edge 0.8 um above a gcell line,
  draws 58.10 um. The read channel of rows 0-1 therefore runs at 94% of its
  supply at its busiest cut, near the east column, over the 90% aim.
- Write channel (rows 1-2). Four port-0 faces (296 pins), the packing of four
  stations and their link pins, and 17,000 um\ :sup:`2` of cells, the most of
  any channel. The worst cut carried 132 and 128 nets: 54 um, with the cells
  at 37% of the rows. We keep 55 um (57.42 um drawn).
- West channel, between the core edge and the west column. Nine left-face pins
  a macro and the clock entry. The worst cut carried 26 and 19 nets, 11 um.
  Rows narrower than the tap pitch in this channel get a tap in every other row
  only, so the channel keeps 35 um, the narrowest in which each row holds one.
- Column gap. Nine left-face and four right-face pins a row, the SRAM and
  capture-gate clock buffers of every channel, and the wires from the west
  column's stations to the framer and the MBIST controller. The worst cut
  carried 85 and 78 nets: 78 / (0.9 x 2.17) = 40 um. We keep 45 um.
- East face of the SRAM block. The west band starts 30 um east of the east
  column, so the east column's right-face pins and the channel mouths keep the
  same reach as the gap.
- West band. The framer, the feed stage, the row skew registers, the MBIST
  controller, the fill counters and the aligners' output registers, the clock
  spine, and 49,000 um\ :sup:`2` of cells. Up it run the north bus (80 bits),
  the row inputs of the strips (28 bits each), the register bank's delays
  (72 bits) and controls, the aligned outputs of the upper stations, the MBIST
  control and the scan chains. The worst cut carried 290 nets in release 1.1
  and 253 on the new outline: 253 / (0.9 x 2.17) = 130 um. We keep 150 um
  between the SRAM block and the stack.
- East band. The collector and the dump chains: 4 x 2 x 56 = 448 dump bits and
  8 ``dump_shift`` wires, converging on the collector from all four strips.
  The worst cut carried 262 nets in release 1.1 and 273 on the new outline,
  96% of the supply of its 130.64 um. By the 90% aim it needs
  273 / (0.9 x 2.17) = 140 um, and a 125 um band overflowed in its first global
  route. We keep 130 um: a trial at 140 um (die 4,946,936 um\ :sup:`2`, 3,064
  um\ :sup:`2` under the goal) started detailed routing with 1 overflowed
  gcell instead of 4, but its clock tree came 0.5 ns later on global routes,
  with the ``vis_*`` flops at 4.66 ns, and it was stopped
  (``runs/core_outline.rst``). The east band is therefore the one dimension
  that runs over the aim, and the overflow that detailed routing starts with
  lies in it. The ``vis_*`` output registers stand in the north band's east
  end, under their pins.
- North band. The north bus and the D skew registers, the ring node, the
  bridge, the register bank with the station delays, and the ``vis_*`` output
  registers: 323 nets at the worst cut, 59% of its supply, and
  48,300 um\ :sup:`2` of cells at 17%. It is what the SRAM block's height
  leaves above the stack, 206.7 um, and is not sized on its own.
- South band. The south bus and the U skew registers, 53 nets at the worst cut
  and 5,800 um\ :sup:`2` of cells. Like the north band it is what the SRAM
  block's height leaves below the stack. The height is set by the eight macros
  in four rows (1,590 um of macro) and the five channels, and a shorter band
  would need a shorter SRAM column. Other arrangements of the eight macros were
  worked through: three columns are about 525 um wider for about 250 um less
  height, since the stack and its bands then set the height (about 3,180 x
  1,610 um), and four columns or macros beside the stack add more than they
  save, so the 2 x 4 block stays.
- Channels between strips stay at 29.92 um, under the specification's 30 um.

The outline follows from these dimensions:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Dimension
     - Release 1.1 (um)
     - Setting (um)
     - Drawn (um)
   * - North and south edge channels
     - 60.67, 61.35
     - 35
     - 36.87 (north), 40.95 (south)
   * - Read channels
     - 64.90
     - 55
     - 58.10
   * - Write channel
     - 64.90
     - 55
     - 57.42
   * - West channel
     - 60.72
     - 35
     - 35.88
   * - Column gap
     - 60.26
     - 45
     - 45.54
   * - West band, SRAM block to stack
     - 180.78
     - 150
     - 150.42
   * - East band, stack to core edge
     - 180.32
     - 130
     - 130.64
   * - Die
     - 2,764.60 x 1,928.48
     -
     - 2,645.00 x 1,863.20

The die is 4,928,164 um\ :sup:`2`, 7.6% less than release 1.1's 5,331,476 um\
:sup:`2` and 21,836 um\ :sup:`2` under the goal of 4,950,000 um\ :sup:`2`, and
the core keeps 1.40 mm\ :sup:`2` of rows for the top's cells.

.. code-block:: text

    north:  vis_* pins over the collector
    +-------------------------------------------------------------------+
    | SRAM 2x4 block,    | framer,   | north bus + D skew registers  ring|
    | a channel sized on | feed,     |                 node, bridge, regs|
    | each pinned face,  | row skew  +------------------------------+    |
    | each station's     | registers,| u_strip0  rows 0-1           | col|
    | aligner and MBIST  | MBIST     |--------- 30 um --------------| lec|
    | compare in the     | controller| u_strip1  rows 2-3           | tor|
    | channels beside    |           | u_strip2  rows 4-5           |    |
    | its macro          | west      | u_strip3  rows 6-7           |    |
    |                    | clock     +------------------------------+    |
    |                    | spine     | south bus + U skew registers |    |
    +-------------------------------------------------------------------+
     core_clk in the SRAM block's west channel, test pins south under
     the west band, links west, ring east at the north band

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Pins
     - Count
   * - west
     - ``link_*``, each station's ten pins beside its own macro
     - 80
   * - north
     - ``vis_*``, over the collector
     - 75
   * - east
     - ``ring_*``
     - 20
   * - south
     - ``core_clk`` and ``core_rst_n`` at the west corner, then ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``, ``mbist_start``, ``mbist_done``,
       ``mbist_fail``
     - 47

The feed buses carry 40 sample streams, 160 data bits and 72 tag bits. The longest
runs about 2 mm, to column 16 on the north bus, and is pipelined by the D skew
registers along it.

Clocking
========

Tree
----

``core_clk`` enters at the southwest corner. The top tree is a spine that runs up the
west band beside the strip stack and on along the north band to the east band, with a
branch into the SRAM block and a tap within about 100 um of each strip's clock pin
(west edge, mid-height). The strips share the whole top tree except its last tap, so
the separate path between two strips is little more than their own trees. The far
leaves in the east band are about 4.4 mm from the entry, about 4.3 ns at ss.

We plan about 4.5 ns of insertion at ss to every flop and SRAM clock pin, against the
specification's cap of 6.0 ns, split as about 3.0 ns of top tree to each strip's pin
and about 1.5 ns inside the strip (estimates, set after the strip's own clock tree).
The 0.8 ns skew cap is split as 0.3 ns for the top, 0.3 ns for the strip and 0.2 ns
kept in reserve, and strip-to-strip skew is held to 0.1 ns. All of these are measured
flat over every flop and SRAM clock pin.

``ring_clk`` is a small tree in the east band. In scan shift both clocks run at
40 ns, with lockup latches where a chain passes between them.

Output budget
-------------

The sign-off counts every port budget from the mean clock arrival at the core's
registers, which assumes that the chip balances its clock to the core's insertion.
We also hold the ``vis_*`` outputs to their budget counted from the ``core_clk``
port, so that they still work if the chip does not. That leaves
12.5 - 6.3 - 0.4 = 5.8 ns from the clock edge at the port to the output pin. At
about 4.5 ns of insertion, 4.73 ns with the 5% OCV derate, only about 1.07 ns would
be left at ss. The output path needs about 1.1 ns there (about 0.7 ns clock to
output of a scan flop, about 0.3 ns for the output buffer into 20 fF, and the
wire), so it would fail.

The rule is therefore a clock-to-pin budget. Clock insertion at the ``vis_*`` output
flops is at most 4.2 ns at ss (4.41 ns derated), which leaves 1.39 ns and about
0.3 ns of margin, and those flops are placed at their pins, on the early side of
the allowed skew. Their branch leaves the spine first, with no balancing delay, and
the rest of the tree is balanced to about 4.5 ns around them. The input and output
registers of ``core_clk`` ports are kept within 0.3 ns of their own mean arrival.
Since the ``vis_*`` flops are among the far leaves, the rule is checked by a
project script after clock tree synthesis (see Test plan). If it cannot be met
there, the ``vis_*`` pins move west along the north edge, which shortens their
branch by up to 0.8 mm.

Hold on the ``link_*`` and ``vis_ready`` inputs (0.1 ns minimum input delay) is met
only if the chip launches them from a clock balanced to the core's input registers.

SRAM read path
--------------

The macro delivers read data after the falling edge, so the capture flops in the
aligner get half a cycle, 12.5 / 2 = 6.25 ns. The port-1 flops (``dout1_word``)
take the functional read word and the port-0 flops (``dout0_word``) the MBIST read
word. Each port's 32 flops sit along the macro's pin face, and each port has its own
clock gate (``sdlclkp_4``) that opens only in the cycle after a read of that port.
The port-1 flops are kept off the scan chains, so the functional read path carries
no scan multiplexer. The typical Liberty gives 0.34 to 0.48 ns from the falling
edge to ``dout``, about 0.55 ns with the extra 10% for a typical-only view and the
5% derate. With 0.4 ns uncertainty, 0.3 ns setup and up to 0.6 ns of macro-to-flop
skew this leaves about 4.4 ns. The simulation model reads 3 ns after the falling
edge, which would still leave about 1.9 ns. Both are estimates, since the SRAM
model is typical-only.

The capture flops are not on the SRAM's clock branch. The clock tree builds two
branches by hand: the SRAM branch, from the west hub at the spine's top, drives the
macros' clock pins, and the gate branch, from a hub of its own on the trunk's first
stretch, drives the clock gates, each of which drives its flops through a
``clkbuf_4`` for every 8 of them. The tree balances both branches to one goal, the
gate branch judged at its flops, so that a flop is clocked a gate and a buffer
after a gate pin that is itself early. The two branches part at the trunk, so only
the trunk is common to a macro and its flops.

The previous word stays at ``dout`` until the output hold after the rising edge,
1 ns in the kit's simulation model. The kit's timing view has no arc for it, so
the run-time view that every timing run reads adds it from the rising edge
(``flow/lib/sram_views.tcl``), 1.0 ns and derated like the macro's other figures,
0.90 ns early at every corner. Hold at a capture flop is checked against that arc,
and the flow's hold repair pads a read net where it falls short; setup has about
4 ns to give. In the build of bafacd5 the capture flops' clock comes 0.37 to
0.58 ns after their macro's clock pin at ss (late capture against early launch,
0.11 to 0.18 ns at ff), and hold against the arc holds by at least +0.456 ns at
ss and +0.719 ns at ff with no read net padded
(``runs/reports_bafacd5/sram_read_paths.rst``).

Inter-strip hold
----------------

Stream bits between strips are flop to flop across 30 um, in both directions (D
south, U north). Hold there is set by the clock, not by the wire. We allow about
0.45 ns of clock offset between a launching flop in one strip and a capturing flop
in the next: 0.1 ns of strip-to-strip skew, about 0.15 ns of the strip's own skew,
and OCV on the separate branches. Against about 0.20 ns clock to output at ff this
leaves the path short of hold, so the strip's minimum input delay on ``row_*``,
``down_in_*`` and ``up_in_*`` is negative, and each strip adds about 0.3 ns of hold
delay at ff inside itself on those inputs. The sending strip's output budget in
turn covers that padding at ss (about 0.8 ns), the setup of the next flop and the
wire. The ``row_*`` inputs come from top flops and have the same exposure. The
resulting port budgets are given once, in the strip port table of the interface
document. Only flat timing across both levels sees the whole paths.

Power grid
==========

In the strip, met1 follower rails feed the rows and met4 straps cross them, with the
strip's supply pins on met4. At the top, met4 straps run outside the macros and met5
straps run over everything, strips and SRAM block included. The macros' met4 rings
and the strips' met4 straps are fed from the met5 straps, and the core's own supply
pins are on met5.

Static IR drop is divided between the levels, since their drops add.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Limit
     - At 1.80 V
   * - top
     - 2.0%
     - 36 mV
   * - strip
     - 1.0%
     - 18 mV
   * - total
     - 3.0%
     - 54 mV, the specification's limit

Each SRAM macro is taken at 8 mW, 4.4 mA at 1.80 V, or 35.6 mA for the block (an
estimate, as the macro has no power model of its own). Logic power comes from the
workload run's activity. Strap pitches are set from the first power figures so that
each level meets its share.

Scan and MBIST
==============

The core has full scan and clock gating, with ``scan_en`` as the clock gates' test
enable. In ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at
40 ns in phase and the reset synchronizers pass their pins straight through. Each
strip has 5 chains, stitched inside the strip, and the top's flops are dealt out
evenly over the 20 chains at the core's ports, so the lengths stay well within the
specification's 10%. The chains cross between ``core_clk`` and ``ring_clk`` through
lockup latches. One load takes about 1,000 x 40 ns = 40 us (estimate). Every flop
is on a chain except the port-1 read capture flops (``dout1_word``), which MBIST
covers, since every port-1 compare passes through them. Shifting leaves every
state machine, pointer and handshake with shifted data, so both resets must be
applied, at their minimum lengths and with ``test_mode`` = 0, before functional use
or MBIST.

One MBIST controller tests all eight SRAMs at once, on both ports, at speed in the
``mbist`` mode. March C- is up(w0), up(r0, w1), up(r1, w0), down(r0, w1),
down(r1, w0), up(r0), 10 operations per word. A read uses both ports at the same
address in the same cycle, and a write uses port 0 with port 1 idle. The controller
sends the operation, address and expected value to the aligners. Each aligner
captures both read words in its own capture flops, two cycles after the read is on
the macro pins, and compares them a cycle later, so only one mismatch bit per
station returns to the controller. With 256 words the sequence is 2,560 cycles, and
with the start synchronizer and the compare pipeline about 2,570, against the
specification's 4,000. Each macro has a sticky fail bit, readable over the ring, and
``mbist_fail`` is their OR.

``mbist_start`` enters through a two-flop ``sync_cell`` that resets to 1, and an
edge detector behind it, so only a low level followed by a high level, both sampled
after the core reset ends, starts MBIST. The start is ignored while CONTROL.enable
is set or MBIST is busy. ``run`` is enable and MBIST idle, the aligners' write
pointers and fill counters restart when ``run`` rises, and the framer opens a block
only while ``run`` is set, so a block never starts on memory that the run has not
filled.

Spare cells and metal-only ECOs
===============================

Four cores share one die, so once its base layers are made a fix can change
only metal. Both levels therefore carry spare cells, spread over their logic,
that a later change can wire in without moving or adding a cell.

Mix
---

Each level gets groups of one fixed mix, chosen from the cells that its own
logic uses most and that a late fix most likely needs.

.. list-table::
   :header-rows: 1

   * - Function
     - Strip group
     - Top group
     - Why
   * - Inverter (``inv_2``)
     - 2
     - 2
     - polarity fixes, the commonest patch
   * - NAND, NOR (``nand2_2``, ``nor2_2``)
     - 1 each
     - 1 each
     - the two most used gates at both levels
   * - AND-OR-invert, OR-AND-invert (``a21oi_2``, ``o21ai_2``)
     - 1 each
     - 1 each
     - an extra term in a condition
   * - Multiplexer (``mux2_2``)
     - 1
     - 1
     - a select or a bypass
   * - Buffers (``buf_2``, ``buf_4``, ``buf_8``)
     - 1 each
     - 1 each
     - drive and slew fixes on short and long nets
   * - Hold delay (``dlygate4sd3_1``)
     - 1
     - 1
     - the hold repair at both levels uses it (160 in the strip and 1,005 at
       the top in release 1.2)
   * - Flop without reset (``sdfxtp_1``)
     - 1
     - 1
     - the datapath and most control registers
   * - Flop with reset (``sdfrbp_1``)
     - 1
     - 1
     - the registers on ``core_rst_n`` and ``ring_rst_n``
   * - Flop with set (``sdfstp_1``)
     - none
     - 1
     - the top's registers that reset to 1
   * - Clock gate (``sdlclkp_4``)
     - 1
     - 1
     - the gate that synthesis uses at both levels
   * - Tie cell (``conb_1``)
     - 1
     - 1
     - holds the group's inputs

The flops are the scan kinds that each level already uses, so a spare flop
can later join a chain by metal alone. The strip has no flop that resets to
1, so its group leaves that one out.

Count and spread
----------------

The core is cut into square tiles, and each tile whose standard cells cover at
least 300 um\ :sup:`2` (top) or 2,000 um\ :sup:`2` (strip) after global
placement gets one group. The group is placed as one row centred on the cell
nearest the mean of the tile's cells, so at the top the groups stand in the
bands and SRAM channels where the logic is, not in the empty space beside the
macros. The detailed placer then legalizes them with the rest.

.. list-table::
   :header-rows: 1

   * - Level
     - Tile
     - Groups
     - Spare cells
     - Share of the level's cells
     - Area with tie cells
   * - Strip
     - 165 x 112 um (8 x 3 over the core)
     - 24
     - 336
     - about 1.9%
     - 4,174 um\ :sup:`2`
   * - Top
     - 300 x 300 um
     - about 34
     - about 510
     - about 3.6%
     - about 7,100 um\ :sup:`2`

The top's share is larger because its logic lies in thin bands and channels
that reach across the die, and each tile they cross needs a group. The global
placement stage reports the Manhattan distance from every logic cell to its
nearest group (``3_1_spare_cells.rpt``). At global placement the strip's
groups lie within 150 um of every logic cell and the top's within about
300 um, 95% of cells within 111 um and 180 um. The generated spare-cell
tables (``doc/spare_cells.rst``) give the final positions.

Tie-off
-------

Every input of every spare cell, the flops' clock, reset and set pins and the
clock gate's clock included, is on the low output of its group's tie cell.
Outputs are left open. A flop with its reset or set held is in a known state,
and with its clock held low it never switches. The spare gates and the tie
nets are dont_touch, so that no repair step buffers, resizes or removes them.
The spare flops and the clock gate are left free, since a dont_touch flop
stops the clock tree builder, and with their clock pins on a tie net the
builder never sees them.

In the other views
------------------

- Scan: the spare flops are on no chain. ``make check-scan`` counts them
  apart and fails if one is on a chain.
- Clock tree: no spare pin is on a clock net.
- Timing: the flow's endpoint check excuses only spare flop pins that are on
  their group's tie net. No spare cell is on a timed path.
- Equivalence: the spare cells drive nothing, so the netlist's outputs and
  registers that the RTL has are unchanged.
- Power: the spare cells never switch, so they add leakage alone.
- Strip views: the abstract covers the whole outline on every routing layer,
  so the spare cells leave it unchanged, and no timing arc passes through
  them. The Liberty views' area and leakage change with the cells.

Base layers
-----------

A metal-only ECO may change ``li1`` and the layers above it: ``li1``,
``mcon``, ``met1``, ``via``, ``met2``, ``via2``, ``met3``, ``via3``, ``met4``,
``via4`` and ``met5``, with their pin and label purposes. Every other layer of
the layout is a base layer and must stay unchanged shape for shape, among them
``nwell``, ``pwell``, ``diff``, ``tap``, ``poly``, ``licon1``, ``npc``,
``nsdm``, ``psdm`` and ``hvtp``. The router reaches the cells' ``li1`` pins
through ``mcon``, and each contact carries an ``li1`` pad that can stand
partly outside the pin. The first ECO changed the ``li1`` mask in 3 places
that way, so ``li1`` is counted with the metal masks. ``make
check-base-layers`` compares every base layer of the ECO layout with the base
layout.

Sizing
======

The specification estimates 19,000 cells per strip and 9,500 in the top, 85,500 in
all, and accepts an accumulator of 20 to 28 bits. We synthesized both levels at
every even width from 20 to 28 and took the width whose total of four strips and
the top comes nearest 85,500. The counts are in the cells record
(``runs/cells.rst``). At W = 28 the total is 86,101, which is 0.7% over the
estimate, and W = 26 falls 5% short, so W = 28 is chosen. The top comes out below
its estimate and the strip above it, since the accumulators and shadows grow with W
and the top's logic hardly does. Both stay near half of their sign-off ceilings of
38,000 and 19,000 cells.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Item
     - Plan
     - Limit
     - Margin
   * - MACs per cycle
     - 136
     - 136
     - none
   * - Longest block
     - MAX_BLOCK_LENGTH
     - 32,768 register cap
     - see Accumulator width
   * - Last visibility after the last sample enters
     - about 158 cycles
     - 180 cycles
     - 22 cycles
   * - MBIST
     - about 2,570 cycles
     - 4,000 cycles
     - 1,430 cycles
   * - Clock insertion
     - about 4.5 ns, ``vis_*`` flops at most 4.2 ns
     - 6.0 ns
     - 1.5 ns
   * - Clock skew
     - 0.3 top + 0.3 strip + 0.2 reserve
     - 0.8 ns
     - 0.2 ns
   * - ``vis_*`` output path at ss
     - 5.8 - 4.41 = 1.39 ns available, about 1.1 ns used
     - 0 ns slack
     - about 0.3 ns
   * - SRAM read path (estimate)
     - 6.25 ns half cycle
     - 0 ns slack
     - about 4.9 ns (2.45 ns at 3 ns read)
   * - Inter-strip hold at ff
     - about 0.3 ns added in the strip
     - 0 ns slack
     - set by flat timing
   * - Accumulator loop
     - carry-select adder with 4-bit block look-ahead
     - 12.5 ns
     - about 10.6 ns for logic
   * - Strip outline
     - about 1,360 x 340 um at 50% (estimate)
     - 4:1, 50%
     - drawn from the synthesized area
   * - SRAM block
     - 1,041 x 1,841 um with its west channel
     - a channel sized on each pinned face
     - none
   * - Die
     - 2,645.00 x 1,863.20 um (release 1.2)
     - at most 4,950,000 um\ :sup:`2`
     - 2,764.60 x 1,928.48 um at RTL freeze
   * - Channels between strips
     - 30 um
     - 30 um
     - none
   * - Static IR drop
     - 2.0% top, 1.0% strip
     - 3%
     - none
   * - Scan chains
     - 20, top flops dealt out evenly
     - within 10%
     - checked by ``scripts/check_floorplan.py``
   * - Cells
     - see Sizing
     - strip 38,000, top 19,000
     - about half of each ceiling

Verification
============

The specification and a Python reference model come before the RTL. The model takes
each station's link stream (data, valid, start), the written delays and block length
(clamped as the registers clamp them) and a run that starts at link cycle 0, and
returns the beats (baseline, real, imaginary, last) of every complete block and the
STATUS value, with ``vis_ready`` held high. It applies the early-start, late-start,
mismatch and invalid-sample rules of the interface document. Directed cases in
``tests/cases`` (unit samples, a full-scale block of MAX_BLOCK_LENGTH at -3-3j, a
single valid station, delays 0 and 500, early and late starts, and mismatched starts
with invalid samples) are written by ``model/run_cases.py --write``, and
``model/run_cases.py --check`` recomputes every case, compares it with a direct sum
taken without the framer, and fails on any difference.

A testbench that enables the core before link cycle 0 sees the same blocks, provided
the links are idle before cycle 0 and no station 0 start comes before the slowest
station has filled. Every case keeps to that.

Test plan
---------

The self-checking testbench, ``tb/correlator_core_tb.sv``, drives the links, the
ring and the test pins of ``correlator_core``, keeps its own model of the framer and
the registers, and checks every beat, register value and status byte. Its SRAM model
starts from random contents and drives random read data outside a read, so a stale or
unread word shows up as a wrong visibility. Sign-off names each run after its
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - Covers
   * - ``test=workload,seed=1``
     - 48 blocks of 256 samples with ``vis_ready`` high, no drops, and the figures
       ``macs_per_cycle`` and ``dump_latency_cycles``
   * - ``test=backpressure,seed=2``
     - random, low and bursty ``vis_ready``, dropped and kept blocks, the dropped
       count and its clearing
   * - ``test=delays,seed=3``
     - delays 0 and 500, delays written while enabled, a new run over words left by
       the previous one, mixed delays, and three full-scale blocks of
       MAX_BLOCK_LENGTH, each with a random set of inputs negated part way through
   * - ``test=extremes,seed=12``
     - eight blocks of MAX_BLOCK_LENGTH that take every cross sum to both ends of
       its real and imaginary range, and eleven blocks of 14,700 samples that stop
       every sum just past 2\ :sup:`17` of its half or turn it back there
       (``runs/accumulator_extremes.rst``)
   * - ``test=framing,seed=4``
     - invalid samples, early starts at full scale, a missing start, mismatched
       stations, starts without valid samples, and a disable in mid-block at full
       scale followed by clean blocks
   * - ``test=mbist,seed=5``
     - MBIST after traffic, enable at once after MBIST, ``mbist_start`` during
       traffic, CONTROL.enable written while MBIST runs, a core reset in mid-MBIST,
       a second start while busy, and the figure ``mbist_cycles``
   * - ``test=mbist_fail,seed=6,sram_stuck_station=5,sram_stuck_address=200,sram_stuck_bit=31,sram_stuck_value=1``
       and ``test=mbist_fail,seed=11,sram_stuck_station=2,sram_stuck_address=0,sram_stuck_bit=30,sram_stuck_value=0``
     - a stuck cell in one macro: its fail bit, ``mbist_fail``, clearing at the next
       start, and traffic afterwards
   * - ``test=registers,seed=7``
     - reset values, clamps, read-only and unused addresses, frames for later nodes,
       frames of the wrong length, and frames that arrive while the node is busy
   * - ``test=reset_core,seed=8``
     - a core reset in mid-traffic, accesses during a long core reset, and a core
       reset of the minimum length swept over one register write
   * - ``test=reset_ring,seed=9``
     - a ring reset in mid-traffic, a ring reset swept over one register write, and
       an access in the first ring cycle after each release
   * - ``test=reset_both,seed=10``
     - both resets together from random states, in mid-transfer and in mid-MBIST,
       and the resets with ``test_mode`` = 1

The project's own scripts cover the rest.

- ``model/run_cases.py --check`` recomputes the directed cases.
- ``tests/ring/run.sh`` runs two ring nodes in series, each with its bridge and
  register bank on its own core clock: hop-count addressing, malformed and
  overlapping frames, and each reset swept over a transfer.
- ``tests/four_state/run.sh`` runs the core in Icarus with the kit's cell and SRAM
  models from unknown state, with delays of 300 and 500 over never-written words,
  then MBIST, and fails on any unknown control output during or after reset.
- ``scripts/check_floorplan.py`` holds the placed design and the flow settings to
  the floorplan and scan targets, and ``tests/floorplan/run.sh`` shows each of its
  checks failing on a bad input.
- ``signoff run --early`` checks each level's constraints on the placed design.

Four more scripts run on final netlists, outside CI, and each has a run of bad
inputs under ``tests/``. They have run on the routed strip
(``runs/strip_checks.rst``) and wait for the routed top.

- ``scripts/check_scan.py`` traces every chain through the netlist, checks that
  lengths are within 10% of each other and that a clock change passes a lockup
  latch, and flushes every chain in Icarus.
- ``scripts/check_clocks.py`` measures insertion and skew over every flop and SRAM
  clock pin of ``core_clk`` across both levels, and holds the ``vis_*`` output
  flops to at most 4.2 ns of insertion at ss.
- ``scripts/flat_timing.py`` times both levels flat, by mode and corner, and
  reports the stream paths between strips by name.
- ``scripts/check_ir.py`` holds the sum of the levels' IR drop figures to 3%.

Results of every run are recorded in ``runs/``.

RTL freeze
==========

The RTL is frozen at commit 4307312, the last commit that changed ``rtl/``.
Both levels' netlists from then on are synthesized from that RTL, and the
back-end runs of both levels called for no RTL change. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, named in its
commit. The outlines that join the limits at freeze are:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - ``correlator_strip``
     - 1,304.56 x 334.56
     - 1,295.36 x 323.68
   * - ``correlator_core``
     - 2,764.60 x 1,928.48 (release 1.2: 2,645.00 x 1,863.20)
     - 2,746.20 x 1,906.72 (release 1.2: 2,626.60 x 1,841.44)
