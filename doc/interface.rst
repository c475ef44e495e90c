====================================
Bellinghamite-XC ports and registers
====================================

``correlator_core`` takes eight station links on its west edge, delays and frames
their samples, correlates them in every cycle and returns 136 visibilities per block
on a valid/ready output at its north edge. It is configured over a daisy-chained
register ring on its east edge and tested through scan and MBIST pins on its south
edge. This document gives what is seen at those ports and in the registers, and what
happens wherever two requests meet on one address or resource. The structure and the
derivation of the figures are in the implementation plan. The accumulator width W is
``ACC_WIDTH``, whose value the plan states.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 12.5 ns (80 MHz)
     - 40 ns (25 MHz)
     - 0
     - 0
   * - ``mbist``
     - 12.5 ns, at speed
     - 40 ns
     - 0
     - 0
   * - ``shift``
     - 40 ns
     - 40 ns, in phase with ``core_clk``
     - 1
     - 1

In ``func`` and ``mbist`` the two clocks are asynchronous. Both must run whenever a reset is applied.
Outside resets ``ring_clk`` may stop. The core runs on, and a ring access in flight
completes once ``ring_clk`` runs again. In
``shift`` mode the reset synchronizers pass their pins straight through and every
clock gate is open.

Ports of correlator_core
========================

Every input is driven by a ``sky130_fd_sc_hd__buf_2`` and every output drives 20 fF.
The clock ports are driven by a ``sky130_fd_sc_hd__clkbuf_4``. Input delays are given
as the maximum against the port's clock, and output delays as the external setup
time. Every budget counts from the mean clock arrival at the core's registers. The
minimum input delay is 0.1 ns and the minimum output delay 0.0 ns throughout.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 11 14 39

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget and use
   * - ``core_clk``
     - 1
     - in
     - 
     - south, west corner
     - 80 MHz, taken from the sample clock
   * - ``core_rst_n``
     - 1
     - in
     - async
     - south, west corner
     - active low, asynchronous, at least 200 ns (Resets)
   * - ``link_data``
     - 64
     - in
     - ``core_clk``
     - west
     - input 5.6 ns. Station s at [8s+7:8s], {pol B Q, pol B I, pol A Q, pol A I}
   * - ``link_valid``
     - 8
     - in
     - ``core_clk``
     - west
     - input 5.6 ns. Station s at bit s
   * - ``link_start``
     - 8
     - in
     - ``core_clk``
     - west
     - input 5.6 ns. Station s at bit s, first sample of a block
   * - ``vis_data``
     - 64
     - out
     - ``core_clk``
     - north
     - output 6.3 ns. Imaginary at [63:32], real at [31:0], each sign-extended from W
       bits
   * - ``vis_baseline``
     - 8
     - out
     - ``core_clk``
     - north
     - output 6.3 ns. Baseline index 0 to 135
   * - ``vis_last``
     - 1
     - out
     - ``core_clk``
     - north
     - output 6.3 ns. Beat 136 of a block
   * - ``vis_valid``
     - 1
     - out
     - ``core_clk``
     - north
     - output 6.3 ns
   * - ``vis_ready``
     - 1
     - in
     - ``core_clk``
     - north
     - input 6.5 ns
   * - ``ring_clk``
     - 1
     - in
     - 
     - east
     - 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - east
     - active low, asynchronous, at least 200 ns (Resets)
   * - ``ring_in_data``
     - 8
     - in
     - ``ring_clk``
     - east
     - input 16 ns (40% of the period)
   * - ``ring_in_frame``
     - 1
     - in
     - ``ring_clk``
     - east
     - input 16 ns
   * - ``ring_out_data``
     - 8
     - out
     - ``ring_clk``
     - east
     - output 16 ns, 0 outside frames
   * - ``ring_out_frame``
     - 1
     - out
     - ``ring_clk``
     - east
     - output 16 ns
   * - ``scan_en``
     - 1
     - in
     - static
     - south
     - constant in each mode, and the clock gates' test enable
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - constant in each mode
   * - ``scan_in``
     - 20
     - in
     - ``core_clk``
     - south
     - used in ``shift``, input 16 ns (40% of the period); 1 ns in ``func``
       and ``mbist``, where it carries nothing
   * - ``scan_out``
     - 20
     - out
     - ``core_clk``
     - south
     - used in ``shift``, output 16 ns (40% of the period); 1 ns in ``func``
       and ``mbist``, where it carries nothing
   * - ``mbist_start``
     - 1
     - in
     - async
     - south
     - synchronized inside, high and low for at least 2 ``core_clk`` cycles each
       (MBIST)
   * - ``mbist_done``
     - 1
     - out
     - ``core_clk``
     - south
     - output 40% of the period (5.0 ns in ``func`` and ``mbist``), static once
       MBIST is done
   * - ``mbist_fail``
     - 1
     - out
     - ``core_clk``
     - south
     - as ``mbist_done``, and 0 while MBIST runs

The ``link_*``, ``vis_*`` and ``ring_*`` budgets apply in ``func`` and ``mbist``,
and the test pin budgets in every mode. The reset pins and ``mbist_start`` have no
clock outside. Their wire delay to the first flops is bounded to one ``core_clk``
period, and they have no hold or removal check, since their synchronizers retime
them (or, with ``test_mode`` = 1, the tester releases the resets away from the clock
edges). The plan also holds the ``vis_*`` outputs to their budget counted from the
``core_clk`` port.

Samples and blocks
==================

Samples
-------

Each input sample is a 4-bit field {Q[1:0], I[1:0]} of 2-bit codes {sign,
magnitude}, with 00 = +1, 01 = +3, 10 = -1 and 11 = -3. Input ``2s`` is station s's
polarization A at ``link_data[8s+3:8s]`` and input ``2s+1`` is its polarization B at
``link_data[8s+7:8s+4]``. A station's two inputs share its valid and start bits.
The links have no backpressure, and a sample is taken in every ``core_clk`` cycle.

Runs
----

The core correlates while ``run`` is set, where ``run`` = CONTROL.enable and MBIST
idle. The cycle in which ``run`` first reads 1 starts a run, and the link samples
presented in that cycle and later are the run's samples 0, 1, 2 and so on. Samples
presented before a run starts are never used. The exact cycle is not visible at the
ports, but it always lies before the first byte of the reply to the frame that set
enable (status 0x01), so samples presented after that frame has returned belong to the run (if
MBIST is idle).

At the start of a run the delays and the block length are taken from their registers,
every accumulator is cleared, and each station's delay line starts filling.

Delays
------

Station s is delayed by its STATION_DELAY[s], d\ :sub:`s` = 0 to 500 samples. The
sample that station s presents in link cycle n is correlated with the sample that
station 0 presents in link cycle n + d\ :sub:`s` - d\ :sub:`0`. Station s is filled
once its sample 0 has come through its delay, d\ :sub:`s` + 8 cycles after the run
starts. Samples are used only once every station is filled, so station 0's sample n
of the run can open a block only if n + d\ :sub:`0` >= max(d\ :sub:`s`). In every
rule below, "station s at a position" means the station's sample that is correlated
with station 0's sample at that position, and a station is valid there if its
``link_valid`` was 1 for that sample within the run.

Block framing
-------------

Positions are counted in station 0's samples. BLOCK_LENGTH is L.

- A block opens at a position where station 0 is valid with ``link_start[0]`` = 1,
  while ``run`` is set, every station is filled and no block is open.
- The block covers L consecutive positions, valid or not, and then closes. Its sums
  are output if the collector has finished the previous block by then.
- A product is zero unless both of its stations are valid at that position.
  Positions outside a block contribute nothing.
- Early start. A valid station 0 start at position p of an open block, with
  1 <= p <= L - 1, discards that block (nothing of it is output), sets
  STATUS.framing and opens a new block at p.
- Late or missing start. At the position right after a block has closed, a valid
  station 0 sample without a start sets STATUS.framing. No block opens until the
  next valid station 0 start. An invalid station 0 sample there is not an error.
- Mismatch. In any cycle of a run with every station filled, where station 0 and
  station s (1 to 7) are both valid and their starts differ, STATUS.alignment[s] is
  set. Framing still follows station 0 alone, and the sums are not changed.
- A block that is open when ``run`` falls (a disable, or MBIST starting) is discarded.

Visibility output
-----------------

Each block that is output gives 136 beats. Beat b = 17k + (16 - c), for folded row
k = 0 to 7 and column c = 16 down to 0, carries the product of inputs (i, j):

- for c > k, i = k and j = c - 1,
- for c <= k, i = 15 - k and j = 15 - c.

``vis_baseline`` is i x 16 - i(i - 1)/2 + j - i, which numbers the 136 pairs i <= j
row by row from (0, 0) = 0 to (15, 15) = 135. The first beats are therefore
baselines 15, 14 down to 0 (row 0, columns 16 to 1), then 135 (row 0, column 0), and
the last beat is baseline 107, (8, 15).

``vis_data[31:0]`` is the real part and ``vis_data[63:32]`` the imaginary part of
the sum over the block of x\ :sub:`i` conj(x\ :sub:`j`), each sign-extended from W
bits. Every product is even, so bits 0 and 32 are always 0. The real part of one product is aI bI + aQ bQ and the imaginary part
aQ bI - aI bQ, with a = x\ :sub:`i` and b = x\ :sub:`j`. ``vis_last`` is 1 on
beat 136 only.

A beat transfers in a cycle with ``vis_valid`` and ``vis_ready`` both 1. While
``vis_valid`` is 1 and ``vis_ready`` is 0, all ``vis_*`` outputs hold. ``vis_valid``
does not depend on ``vis_ready`` in the same cycle. With ``vis_ready`` held high a
block's beats leave back to back, and ``vis_last`` transfers at most 180 cycles
(about 158) after the block's last sample enters the array, which is station 0's
link cycle of that sample plus d\ :sub:`0` + 10. The exact cycle of each beat is not
specified.

The collector is busy from a block's close until its 136th beat has been read from
the grid. A block that closes while the collector is busy is dropped, and
STATUS.dropped counts it. With ``vis_ready`` held high the collector always finishes
within the shortest block, so no block is dropped and the core sustains 136
multiply-accumulates per cycle.

Register ring
=============

Frames
------

A frame is seven consecutive ``ring_clk`` cycles with ``ring_in_frame`` high, one
byte a cycle on ``ring_in_data``. Frames are separated by at least one cycle with
``ring_in_frame`` low. ``ring_in_data`` is ignored while ``ring_in_frame`` is low.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Byte
     - Field
     - Meaning
   * - 0
     - hop count
     - 0 selects this node, otherwise decremented and passed on
   * - 1
     - command
     - bit 7 = 1 for a write, 0 for a read, bits 6:0 the register address
   * - 2
     - status
     - sent as 0x00, returned as 0x01 (done) or 0x02 (core in reset)
   * - 3 to 6
     - data
     - 32 bits, least significant byte first

Node behaviour
--------------

Each core holds one node, which receives a whole frame before it sends anything.

- A frame with a hop count other than 0 is passed on with the hop count less one and
  every other byte unchanged. It starts on ``ring_out_*`` in the cycle after its last
  byte arrived, so a node delays a passing frame by seven cycles.
- A frame with hop count 0 is addressed to the node. After its last byte the node
  waits one cycle to see that ``ring_in_frame`` has fallen, then performs the access
  and sends the frame on with hop count 0xFF and status 0x01. A read replaces bytes
  3 to 6 with the register's value, and a write leaves them as they came. If the
  core is in reset the node performs nothing, and sends the frame on with hop count
  0xFF, status 0x02 and the data unchanged. The addressed frame starts within 16
  ``ring_clk`` cycles after its last byte arrived.
- A frame with fewer than seven bytes is dropped, and a passing one is never sent
  on. One with more than seven is not performed. If it was addressed to the node it
  is dropped. If it was passing, its copy has already started, and the node ends it
  after one byte, the lowered hop count, when it sees the eighth byte. The next node
  drops that one-byte frame.
- A frame that starts while the node is still checking, accessing or sending an
  earlier frame is dropped whole, also when the node becomes free during it. The
  ring master keeps one frame in flight.
- ``ring_out_frame`` is 0 and ``ring_out_data`` is 0x00 outside frames.

Nodes are addressed by position. The first core after the ring master is reached
with hop count 0, the next with 1, and so on. A served frame returns with hop count
0xFF less the number of nodes after the one that served it, and a frame that no node
served returns with its hop count less the number of nodes. A ring of fewer than 255
nodes never serves one frame twice.

Registers
=========

Addresses are the 7-bit address of the command byte. Bits not listed read 0 and
ignore writes (the BLOCK_LENGTH and STATION_DELAY clamps read the whole written
value).

.. list-table::
   :header-rows: 1
   :widths: 10 18 34 16 10 12

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Takes effect
   * - 0x00
     - CONTROL
     - [0] enable
     - read/write
     - 0
     - at once
   * - 0x01
     - BLOCK_LENGTH
     - [15:0] samples per block, a write clamps its whole 32-bit value to 256 .. MAX_BLOCK_LENGTH
     - read/write
     - 256
     - next run
   * - 0x02
     - STATUS
     - [7:0] alignment error per station (bit 0 stays 0), [8] framing error,
       [31:16] dropped blocks, saturating at 65,535
     - read, any write clears
     - 0
     - at once
   * - 0x03
     - MBIST
     - [0] done, [1] busy, [15:8] fail, bit 8+s for station s's macro
     - read
     - 0
     - 
   * - 0x08 + s
     - STATION_DELAY[s], s = 0 to 7
     - [8:0] delay in samples, a write clamps its whole 32-bit value to 500
     - read/write
     - 0
     - next run
   * - other
     - 
     - read 0, writes ignored (the frame still returns 0x01)
     - 
     - 
     - 

MAX_BLOCK_LENGTH is min(32,768, floor((2\ :sup:`W-1` - 1) / 18)), which the plan's
accumulator width table evaluates. A read returns the clamped value that
was written, which is the value the next run will use. Alignment and framing bits are
sticky. STATUS records an event 9 to 10 cycles after station 0's link cycle of its
position plus d\ :sub:`0`, where a dropped block's position is its last. STATUS counts blocks dropped because the collector was busy. The MBIST
register and the ``mbist_*`` pins are described under MBIST.

Bridge
======

The ring node hands each addressed access to the register bank in ``core_clk``
through a four-phase handshake. The ring half holds write, address and data and
raises a request level. The core half synchronizes it, performs the access once in
one ``core_clk`` cycle, captures the read data a cycle later and raises an
acknowledge level. The ring half synchronizes the acknowledge, signals done and
drops the request, and the core half then drops the acknowledge. A new request is
raised only after the acknowledge has fallen. The held address, write and data on
the ring side and the held read data on the core side have no reset, so no reset
changes them while the other side reads them.

Each half is reset by both resets. Its own domain's reset acts asynchronously and
is released through its own synchronizer. The other domain's reset pin passes
through a ``sync_cell`` in this half's clock, for assertion as well as release.
Strobe, address and data at the register bank change only on ``core_clk`` edges, so a
reset in either domain leaves an access performed whole or not at all. The ring
half sees the core in reset through that ``sync_cell``, and then aborts a transfer
in flight and answers with status 0x02. The core half sees the ring in reset through
its own ``sync_cell``, and then returns to idle and drops its acknowledge without
starting an access.

MBIST
=====

MBIST starts on a rising edge of ``mbist_start`` seen after the core reset has
ended, while CONTROL.enable is 0 and MBIST is idle. The pin passes a two-flop
synchronizer that resets to 1 and an edge detector, so it must be sampled low at
E3 of ``core_clk`` (see Resets) or later and then sampled high. A level is sampled
clear of the flop's setup and hold window, whatever its phase, if it lasts more
than one ``core_clk`` cycle, so each level must last at least 2 cycles (25 ns).
After a core reset, E3 comes at most 3 cycles after ``core_rst_n`` rises, so the pin
must stay low for at least 5 ``core_clk`` cycles after that rise before it first
rises. A pin already high when the core reset ends does not start MBIST. An edge
seen while enable is 1 or MBIST is busy is ignored and used up, so it does not
start MBIST later.

MBIST runs March C- on all eight macros at once: up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0), up(r0). A read reads port 0 and port 1 of each macro at
the same address in the same cycle and compares both words, and a write uses port 0
with port 1 idle.

- Starting clears the fail bits and done, and sets busy.
- A mismatch in any compare sets that macro's fail bit, which stays set until the
  next start or a core reset.
- MBIST ends within 4,000 ``core_clk`` cycles of the ``mbist_start`` edge, in about
  2,570. Busy then falls and done rises, and done stays 1 until the next start or a
  core reset.
- ``mbist_done`` is MBIST.done. ``mbist_fail`` is the OR of the fail bits, held 0
  while MBIST is busy, and both are static once done.

The words MBIST leaves in the macros are never read as samples, since every run
refills its delay lines. MBIST leaves the grid, the collector and the visibility
output alone, so a block already kept is delivered in full while MBIST runs.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low. Each asserts asynchronously and is
released through a two-flop synchronizer in its own domain. Each must be held low for
at least 200 ns, which is 5 ``ring_clk`` periods and 16 ``core_clk`` cycles, with
both clocks running, and the two may be applied alone or together. The longest need
is that of a core reset against a request standing in the bridge. The ring half
takes up to three ``ring_clk`` periods (120 ns) to see the core reset and drop the
request, and it must do so before the core half, two ``core_clk`` cycles after the
release, can sample the request again. 200 ns covers this with margin, and it also
covers the two-flop synchronizers that carry each reset into the other domain.

Release. Let E1 and E2 be the first two rising edges of a domain's clock after its
reset pin rises, counting only edges that meet the flops' recovery time. The
domain's logic leaves reset at E2, and an input sampled at the next edge, E3, is the
first that is taken. An edge within the recovery window may or may not count as E1.

With ``test_mode`` = 1 the pins act on the registers directly, without the
synchronizers, so the tester releases them away from every clock edge. After scan
shift every register holds shifted data, so both resets must be applied, with
``test_mode`` = 0 and at their minimum lengths, before functional use or MBIST. The
core reset in particular clears ``run``, MBIST and the core half of the bridge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every register returns to its reset value, so enable is 0 and no run is on.
       Any open block and any undelivered beats are lost, ``vis_valid`` and
       ``vis_last`` are 0, MBIST stops with ``mbist_done`` and ``mbist_fail`` 0.
       The ring node keeps passing frames and answers every frame addressed to it
       with status 0x02, performing nothing. After release the core stays idle until
       CONTROL.enable is written.
   * - ``ring_rst_n`` alone
     - The ring node and the ring half of the bridge are reset. ``ring_out_frame``
       and ``ring_out_data`` are 0, frames arriving during the reset are dropped,
       and a frame the node held is lost. The core domain is not disturbed. Its
       registers keep their values, and correlation and the visibility output go on.
   * - both
     - Everything is at its reset value.

No port takes a transfer while the logic behind it is in reset. The link samples
and ``vis_ready`` are ignored in core reset, since no run is on and ``vis_valid`` is
0, ``mbist_start`` is ignored, ring frames are dropped in ring reset, and frames
addressed to a node whose core is in reset are not performed.

Accesses in the first cycle after a release behave as follows.

- After a ring reset, the first byte of a frame may come no earlier than E3 of
  ``ring_clk``. A frame whose first byte is sampled at E3 or later is received and
  handled normally. A frame already running at E2 is seen without its first bytes
  and dropped.
- After a core reset, the ring half sees the core out of reset from the second
  ``ring_clk`` edge after ``core_rst_n`` rises, by which time the core's own logic
  has left reset. An addressed frame whose last byte is sampled at that edge or
  later is performed, and one whose last byte is sampled earlier returns 0x02.
- After a core reset, ``mbist_start`` needs a new rising edge, and link samples are
  used only from the next run.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - The two ports of a station's SRAM in functional mode
     - Port 0 writes a word once every three cycles and port 1 reads a trailing word
       once every three cycles. The two act in one cycle only for a delay d with
       d + 1 a multiple of 3, and then the read word trails the written word by
       (d + 1) / 3 words, 1 to 167, so the two ports never present the same address
       at one clock edge. A word is overwritten only 256 words later, long after its
       read.
   * - The two ports in MBIST
     - A read presents the same address on both ports in one cycle, and both read.
       A write uses port 0 with port 1 idle, so a read never meets a write. The
       functional ports are off while MBIST runs.
   * - A shadow load against a chain shift in one cell
     - The load wins. By construction they never coincide, since a block is kept
       (``keep`` = 1) only when the collector is idle and no chain is shifting.
   * - A ring access against a core reset
     - An access is never half performed. A write answered 0x01 was performed, and
       a reset asserted after it clears the register again. A write answered 0x02
       leaves the register at its reset value once the reset ends, whether or not
       the bank took it just before the reset. Accesses while the ring half sees the
       core in reset return 0x02, and nothing is performed after the release that
       was sent before it.
   * - A ring access against a ring reset
     - The frame is lost unless its reply has already left. The register access
       is either performed whole or not at all, so the register holds its old or
       its new value, and a write whose reply returns with 0x01 was performed.
   * - ``mbist_start`` against traffic
     - ``mbist_start`` is ignored while CONTROL.enable is 1 or MBIST is busy, so
       MBIST never interrupts a run, and the MBIST register and pins keep the
       previous result.
   * - MBIST against a core reset
     - MBIST stops, done and the fail bits clear, and a new rising edge of
       ``mbist_start`` is needed after the release.
   * - CONTROL.enable written during MBIST
     - The write is stored at once, and ``run`` rises only when MBIST ends. Delay-line
       pointers and fill counters restart when ``run`` rises, and blocks open only
       while ``run`` is set, so no block uses memory that the run has not filled.
   * - A CONTROL write and an ``mbist_start`` edge in the same cycle
     - Either order is possible. Either MBIST runs first and the run starts when it
       ends, or the start is ignored and the run starts at once.
   * - BLOCK_LENGTH or STATION_DELAY written while a run is on
     - The new value is stored and read back at once, and takes effect at the next
       rise of ``run``.
   * - CONTROL written with enable = 1 while enabled
     - Nothing changes. The run is not restarted.
   * - CONTROL written with enable = 0 during a block
     - ``run`` falls and the open block is discarded. A block already closed and
       kept is still delivered in full.
   * - A STATUS clearing write and a status event in the same cycle
     - The event wins. Its bit stays set, and a dropped block leaves the count at 1.
   * - A STATUS read and a status event in the same cycle
     - The order is free. The read returns the value before or after the event, and
       the event is never lost.
   * - An early, late or mismatched block start
     - As under Block framing. An early start discards the open block and opens a
       new one, a late or missing start sets STATUS.framing and waits for the next
       start, and a mismatch sets STATUS.alignment[s] and changes nothing else.
   * - A block closing while the collector is busy (``vis_ready`` held low)
     - The block is dropped and STATUS.dropped counts it. The block being drained
       is delivered whole.
   * - Two frames at one node
     - A frame starting while the node handles another is dropped whole.

Ports of correlator_strip
=========================

The strip has ``core_clk`` only and the modes ``func`` and ``shift``. Row r of strip
n (r = 0 north, r = 1 south) is folded row 2n + r. Budgets count from the mean
``core_clk`` arrival at the strip's own registers and hold in both modes, except
where the table names a mode. Input drivers and output loads are those of the core's
ports. A negative minimum input delay makes the strip add hold delay on that input,
which covers the clock offset between neighbouring strips. The plan derives these
budgets.

.. list-table::
   :header-rows: 1
   :widths: 26 9 7 8 22 28

   * - Port
     - Width
     - Dir
     - Edge
     - Budget max, min (ns)
     - Use
   * - ``core_clk``
     - 1
     - in
     - west
     - 
     - at mid-height, tapped from the top's spine within 100 um
   * - ``core_rst_n``
     - 1
     - in
     - west
     - input 7.0, 0.85
     - from the top's reset synchronizer
   * - ``strip_index``
     - 2
     - in
     - west
     - input 1.0, 0.1
     - tied 0 to 3 at the top
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - west
     - 
     - constant in each mode
   * - ``scan_in``
     - 5
     - in
     - west
     - input 4.8, -0.10 (``shift``: 20.0, -0.10)
     - chain inputs, not used in ``func``
   * - ``scan_out``
     - 5
     - out
     - west
     - output half the period, -0.15 (6.25 in ``func``, 20.0 in ``shift``)
     - chain outputs, continued through the top's flops
   * - ``row_a_data``, ``row_b_data``
     - 8 each
     - in
     - west
     - input 4.8, -0.20
     - row r at [4r+3:4r]
   * - ``row_a_valid``, ``row_a_last``, ``row_a_keep``, ``row_b_valid``,
       ``row_b_last``, ``row_b_keep``
     - 2 each
     - in
     - west
     - input 4.8, -0.20
     - row r at bit r
   * - ``down_in_data``, ``down_in_valid``
     - 64, 16
     - in
     - north
     - input 5.3, -0.25
     - column c = 1..16 at index c-1
   * - ``down_out_data``, ``down_out_valid``
     - 64, 16
     - out
     - south
     - output 9.8, 0.30
     - registered in row 1
   * - ``up_in_data``, ``up_in_valid``
     - 32, 8
     - in
     - south
     - input 5.3, -0.25
     - column c = 0..7 at index c
   * - ``up_out_data``, ``up_out_valid``
     - 32, 8
     - out
     - north
     - output 9.8, 0.30
     - registered in row 0
   * - ``dump_shift``
     - 2
     - in
     - east
     - input 5.0, 0.0
     - row r at bit r, from the collector's register, fans out to the row's 17
       shadow registers
   * - ``dump_data``
     - 4W
     - out
     - east
     - output 6.3, 0.10
     - row r at [r 2W +: 2W] as {imaginary, real}, cell 16's shadow, bit 0 of
       each half 0

Each column's north and south pins lie at the same x, so one strip's
``down_out_*`` sit over the next strip's ``down_in_*`` and its ``up_in_*`` under
that strip's ``up_out_*``. A stream crossing a boundary is one flop-to-flop hop,
with 9.8 ns outside the sending strip and 5.3 ns outside the receiving one, so
that each strip keeps to its own share of the 12.1 ns: 2.3 ns sending and
6.8 ns receiving.
