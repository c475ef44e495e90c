Top antenna rules and long nets
===============================

These runs found why the top broke the antenna rule on hundreds of nets and
what the flow now does about it. All were read on ``build/correlator_core``
after the clock tree, at the commits named.

The first tree of this session
------------------------------

At 4dab771 before the wire bound, the global route stage after the clock
tree began its antenna repair with the stock rounds of
``repair_antennas -iterations 5 -ratio_margin 30``. The rounds placed 3,402,
1,847 and 1,493 diodes and still left about 200 violations, with many
``GRT-0243 Unable to repair antennas on net with diodes`` warnings. The run
was stopped.

A probe session (global route of that database, then ``check_antennas``)
listed 681 violating nets, with these drivers::

  349  cell outputs (146 buf_2, 141 buf_4, 22 buf_16, 18 buf_12 and others)
  298  nets with escaped names: the strips' dump outputs, down_data and
       the like, whose driver the probe did not resolve
   12  strip scan outputs
    5  input ports

and these layers over the rule: met3 358, met2 283, met4 232, met1 88. Two
kinds of violation stood out in the report:

- A wire with the driver's diffusion on the net, but longer on one layer than
  the side-area ratio allows into a small gate. With sky130's limits, a
  driven net into a 0.126 um2 gate breaks the rule after roughly 200 um of
  met3 or 140 um of met4 in one piece, and each extra diode raises the limit
  by only a few percent.
- A met1 island that meets the gate before the driver's diffusion joins it,
  which is held to the ratio of 400 for undriven metal. One diode at the gate
  cures this kind.

Both macros' abstracts also hid diffusion from the checker: the strip's
abstract and the kit's SRAM abstract state no antenna values, so a net from a
strip's dump output or an SRAM's read port was judged as a net without a
driver.

What the flow does now
----------------------

- The strip's abstract states antenna values on its pins
  (``flow/lib/views.tcl``). From 4dab771 to 99f9836 they were the gate area
  of the cells behind each input and the diffusion area of each output's
  driver, both read from the cell library's LEF, and the write stopped on an
  input that drives gates with no stated area, or an output with no
  driver's diffusion (it stopped once on ``test_mode``, which the strip
  leaves unread, before unread inputs were let through). From c83606e they
  also count the strip's own metal and where its drivers join each net
  (``antenna_flat.rst``).
- The run-time copy of the SRAM abstract states a diffusion area of
  0.2905 um2 on each output, the smallest that any output pin of the kit's
  standard cells states. This is a lower bound taken from the cells: the
  macro's own drains were not measured from its layout.
- The top bounds every signal wire at 400 um (``max_wire_length`` in its
  setup, applied by ``repair_design`` at placement, after scan stitching and
  at global routing). Placement then inserted 985 buffers in 827 nets, and
  the global route stage 1,083 more in 775 nets.

With those (4dab771 and later), the global route stage found 684 violations
before its rounds, put in 343 jumpers on 313 nets and 1,034 diodes in the
first round, and ended its fifth round with 17 violations. After detailed
routing, three rounds of diodes and routing took the count to 0::

  [INFO ANT-0002] Found 33 net violations.   first check after routing
  [INFO GRT-0015] Inserted 128 diodes.
  [INFO ANT-0002] Found 6 net violations.
  [INFO GRT-0015] Inserted 23 diodes.
  [INFO ANT-0002] Found 2 net violations.
  [INFO GRT-0015] Inserted 12 diodes.
  [INFO ANT-0002] Found 0 net violations.

Side effects
------------

- The wire bound builds long chains of buffers on nets that span the die.
  On the first routed trial the worst setup paths were the scan outputs in
  the functional mode, -1.70 ns and -1.04 ns through about 20 buffers each,
  then timed at 40% of the 12.5 ns period (see ``core_trial.rst``).
- The diodes load long nets. Sign-off of the routed trial found 171 pins over
  the 1.5 ns slew limit at ss, the worst on antenna diodes (6.2 ns), and 19
  over their capacitance limit. The ECO round now runs ``repair_design``
  before its timing repair.
- On a rebuild (225fab5), the last antenna round at global route left the
  design congested and the stage stopped with ``GRT-0232``. The rounds now
  run with ``-allow_congestion`` and the stage ends with an incremental route
  whose congestion table the log shows; on that rebuild it read 37
  overflowed gcells (met1 14, met2 12, met3 7, met4 4), which detailed routing
  met. This breaks the rule that detailed routing starts with no overflow,
  and is listed in ``signoff/pending``.
