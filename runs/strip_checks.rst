Project checks on the routed strip
==================================

Run: ``make check-scan check-clocks flat-timing BLOCK=correlator_strip`` and
``make test-checks`` on the strip's final files from the back-end run
(``strip_route.rst``), with the scripts of commit 39c6d79.

Scan
----

``scripts/check_scan.py`` traced five chains of 919 flops from ``scan_in[i]``
to ``scan_out[i]`` through the netlist (spread 0.00%, all 4,595 scan flops on
a chain), then shifted 128 random bits through every chain in Icarus with the
kit's cell models and found each pattern at its ``scan_out`` after exactly the
traced length. It took 16 s.

Clocks
------

``scripts/check_clocks.py`` reads the netlist and SPEF in one sta session per
corner, with propagated clocks and the derates taken out, and measures every
flop clock pin of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops
     - Mean (ns)
     - Min (ns)
     - Max (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 4,595
     - 2.442
     - 2.316
     - 2.637
     - 0.322
   * - ff_n40C_1v95
     - 4,595
     - 0.923
     - 0.886
     - 0.976
     - 0.089

The ss mean and skew agree with the sign-off figures (2.4416 and 0.3217 ns).

Flat timing
-----------

On the strip alone ``scripts/flat_timing.py`` gave, in func, setup +1.964 ns
at ss and hold +0.071 ns at ff, both within 1 ps of the sign-off run. In
shift, setup +17.717 ns at ss and hold +0.071 ns at ff. The worst stream hold
at ff was ``row_in`` +0.071, ``down_in`` +0.091, ``up_in`` +0.095,
``down_out`` +0.206 and ``up_out`` +0.212 ns. The func hold at ss reads
+0.234 ns against the sign-off's +0.384 ns, because plain STA also times the
scan data inputs in the functional mode.

Bad inputs
----------

``make test-checks`` ran each check on bad inputs and saw each fail: a missing
netlist, an unknown chain, a scan data pin on an undriven wire (an X at
``scan_out[2]``), chains of unequal length (49% spread), clock limits below
the measured figures, a delay cell on one clock leaf (skew 1.070 ns), missing
constraints, an unknown command in the constraints, a missing report section,
a time-out, a 6 ns period, a missing SPEF, and IR reports that are missing,
unreadable or over the 3% sum. The lockup-latch case of the scan check needs
the top's final netlist and printed NOT RUN.

Not checked
-----------

The scan simulation shifts only and never captures, and its clocks have no
delay, so hold between clocks is left to flat timing in the shift mode. The
IR split fails until the top has a sign-off report.
