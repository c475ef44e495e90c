=============
Design review
=============

This table keeps the faults found in the plan, each with the case that shows it,
its fix and the test or run that covers it. R1 to R11 were found before any design
work, and S1 to S4 in a second pass over the fixed plan. Every fix is written into
the plan and the interface document. Bench runs are named by their plusargs. A
serious fault gives wrong visibilities, a lost or corrupted register access, or a
design that cannot meet a target, and a minor one is a gap in the plan that has an
obvious fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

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
     - ``+test=delays``, ``+test=reset_core``, ``+test=mbist``, and the four-state
       Icarus run (later work)
   * - R2
     - A disable or an early start ends a block without ``last``. At W = 20 and
       29,127 samples of product 18, a disable at sample 20,000 carries 360,000
       into the next block, which wraps.
     - serious
     - Every early end still sends ``last`` with ``keep`` = 0, and the cell clears
       its accumulators on every ``last``.
     - ``+test=framing`` (early starts and a disable in mid-block at full scale,
       then a clean block)
   * - R3
     - A ring reset alone drops the request and the core writes reset data to
       address 0 (CONTROL). A core reset alone replays the last transfer after
       release, and a write sent during core reset is performed after it.
     - serious
     - Either reset resets both halves of the bridge, each released in its own
       domain. During core reset the node answers 0x02 and starts no transfer.
       Each reset lasts at least 200 ns.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both``,
       ``tests/ring/run.sh``
   * - R4
     - With its own top trunk per strip, the unshared clock path between strips is
       about 1.8 ns at ff. OCV of 5% on each side costs 0.18 ns, and the 360
       flop-to-flop stream paths across each boundary miss hold by 0.05 ns at zero
       skew and by 0.3 to 0.4 ns at a usual skew.
     - serious
     - A spine splits late, with a tap beside each strip, and strip-to-strip skew is
       held to 0.1 ns. Each strip adds about 0.3 ns of hold delay at ff on its
       ``row_*``, ``down_in_*`` and ``up_in_*`` inputs.
     - Flat timing across both levels, hold at ss and ff, with the worst
       inter-strip paths by name (later work)
   * - R5
     - The macro has pins on all four faces. A block flush with the core edge buries
       4 to 74 pins of each outer macro and puts a macro on the clock corner, and
       with channels the block needs 1,140 x 1,890 um, not 1,020 x 1,772 um.
     - serious
     - A 60 um channel on every pinned face, outer rows with their port-0 face
       outward, 20 um on the west side, the southwest corner clear, and a die of
       about 2.8 x 2.0 mm.
     - ``scripts/check_floorplan.py`` (orientation, keep-outs, pin sides), and the
       top's global route with no overflow (a run record in ``runs/``)
   * - R6
     - With the aligners outside the SRAM block, about 1,030 wires must leave it
       through 680 to 850 tracks. The shared write channel alone takes about 300
       wires through one mouth of about 264 tracks.
     - serious
     - Each aligner sits in the channels beside its own macro, so about 20 wires per
       station leave the block.
     - The top's global-route congestion map, with the SRAM channels named (a run
       record in ``runs/``)
   * - R7
     - The macro model drives ``dout1`` to X after every ``clk1`` edge without a
       read, so capture flops that load every cycle lose a word read once every
       three cycles.
     - minor
     - The capture flops are clocked through a gate that opens only in the cycle
       after a read, with nothing between the pin and D.
     - ``+test=delays`` and every run with nonzero delays
   * - R8
     - MBIST started during traffic reads all ones (valid, start, -3-3j) into the
       array and can complete a fabricated block.
     - minor
     - ``mbist_start`` is ignored while enable is set, and while MBIST runs the
       framer holds valid at 0 and ends an open block with ``keep`` = 0.
     - ``+test=mbist`` (``mbist_start`` during traffic)
   * - R9
     - The test pins had no timing budget.
     - minor
     - ``scan_in`` and ``scan_out`` get 16 ns in ``shift``. ``mbist_start`` is
       asynchronous, through a ``sync_cell``, with its exception's reason written.
     - ``signoff run --early`` in every mode
   * - R10
     - A top tree of about 2 ns cannot reach the east-band leaves, about 4.4 mm from
       the entry, or about 4.3 ns at ss.
     - minor
     - We plan about 4.5 ns of insertion everywhere and split the 0.8 ns of skew as
       0.3 ns top, 0.3 ns strip and 0.2 ns reserve.
     - Flat timing, insertion and skew over every flop and SRAM clock pin (later
       work)
   * - R11
     - A fast adder and scan flops give about 200,000 um\ :sup:`2` per strip, so the
       first outline starts near 57% rather than 50%.
     - minor
     - The outline is sized from the synthesized, scan-inserted area at 50% and
       4:1, with 1,360 x 340 um carried until then.
     - Cell and area count at first synthesis (a run record in ``runs/``)
   * - S1
     - A reset of one domain, asserted near a ``core_clk`` edge, changes the
       request, address or data that the core half is taking, so a register write
       in the other domain is corrupted.
     - serious
     - The other domain's reset enters each half through a ``sync_cell``, for
       assertion as well as release. The handshake is four-phase, the held data have
       no reset, and the bank's inputs change only on ``core_clk`` edges.
     - ``+test=reset_core`` and ``+test=reset_ring`` (each reset swept over one
       register write), ``tests/ring/run.sh``
   * - S2
     - Four identical cores on one register ring answer to the same addresses, so
       the ring master cannot reach one of them.
     - serious
     - Nodes are addressed by position with a hop count.
     - ``tests/ring/run.sh`` (two nodes in series), ``+test=registers``
   * - S3
     - At about 4.5 ns of insertion, 4.73 ns derated, the ``vis_*`` outputs keep
       1.07 ns of their 5.8 ns at ss, and need about 1.1 ns.
     - serious
     - At most 4.2 ns of insertion at the ``vis_*`` output flops at ss, with the
       flops at their pins on the early side of the allowed skew.
     - Flat timing after clock tree synthesis, insertion at the ``vis_*`` flops
       (later work)
   * - S4
     - CONTROL.enable written during MBIST starts a block on memory that the run
       never filled.
     - serious
     - ``run`` is enable and MBIST idle. Pointers and fill counters restart when
       ``run`` rises.
     - ``+test=mbist`` (enable written while MBIST runs), ``tests/ring/run.sh``

The results of these runs are recorded in ``runs/`` as they are made. Flat timing,
the four-state Icarus run and the layout runs do not exist yet.
