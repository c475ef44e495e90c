Antennas across the strip edge
==============================

These runs judged the top's antennas with the strips' own metal and gates
counted, found where the top's antenna check and repair could not see them,
and record what the flow does now. Figures come from
``make check-antennas-flat`` (``scripts/flat_antennas.py``) unless named
otherwise.

What the top's own check reads
------------------------------

The top's antenna check, in the flow and in the sign-off, reads each strip
as its abstract. The abstract has no metal inside the strip, and until
c83606e it stated on each input pin the gate area of the cells behind it, and
on each output pin its driver's diffusion area, counted on every layer.
Two things were therefore unseen at the top:

- The strip's own metal on an input pin's net joins the top's metal on the
  pin's layer (met2 or met3) and above, and loads the same gates.
- A driver that the strip joins to its output pin only through a higher
  metal (met4) protects none of the metal that is made before that one: the
  top's met2 and met3 on such a net meet their gates with no diffusion.

The flat check
--------------

``scripts/flat_antenna_def.py`` writes the top's routed DEF with each strip's
routed DEF laid in at its instance (all four are placed N): the strip's cells
under the instance's name, and every top net that reaches a strip pin joined
with the strip's net behind the pin, the pin's own shape included. The
strips' block vias are renamed apart, and nets keep the default widths,
since every non-default rule of the clock trees here sets spacing only (the
script stops on one that widens a layer). OpenROAD's ``check_antennas`` then
reads that DEF with the cell library, the SRAMs' run-time abstract and the
technology LEF, and judges each net layer by layer, with a driver or diode
counted only from the metal that joins it. In ``make check-antennas-flat``
it holds 5% below the kit's limits, through a run-time copy of the
technology LEF with every antenna ratio scaled by 0.95. The SRAMs stay
abstracts, so their inside metal is not counted.

``tests/antennas/run.sh`` (in ``make test`` and ``make test-checks``) shows it
failing on a partition's metal that puts a net over the limit only when
counted, on a driver joined only through met3, on a net within the limit but
not within the 5% margin, on a missing DEF and on a cut-short net statement,
and passing a clean case.

The build of 99f9836
--------------------

A clean clone of 99f9836 (release 1.4's flow), built with ``make signoff
THREADS=6`` and an empty HOME: SIGNOFF PASS, strip 30 checks and top 33,
drc (with antennas) passing at both levels. The flat check on its final
layout, 2 min 13 s, 435,136 instances and 94,046 nets, 1,226 of them joined
across strip pins:

.. list-table::
   :header-rows: 1

   * - Net
     - Strip pins
     - Gate and layer
     - Ratio (limit 400)
   * - ``down_data[75]``, ``[139]``, ``[203]``
     - ``down_in_data[11]`` of ``u_strip3``, ``u_strip2``, ``u_strip1``
     - ``hold920/A`` inside the strip, met2
     - 458.4 each
   * - ``dump_data[75]``
     - ``u_strip0/dump_data[75]``
     - ``wire5451/A``, met3
     - 448.9
   * - ``dump_data[274]``
     - ``u_strip2/dump_data[50]``
     - ``wire5405/A``, met3
     - 420.8
   * - ``dump_data[386]`` (with the 5% margin only)
     - ``u_strip3/dump_data[50]``
     - ``wire5351/A``, met3
     - 398.5

A measure on that GDS read the first four nets at 464 (met2) and 457
(met3), 1.3% and 1.8% above this check, which is why the check holds a
margin. No net inside one level lies between 380 and 400 there.

In the strip, ``down_in_data[11]`` runs 41 um of met2 to its hold buffer
``hold920``, a ``dlygate4sd3_1`` (gate area 0.126 um2), with no diode; the
top's met2 to the pin was within the limit on its own. ``dump_data[75]`` of
the strip is driven by ``output323`` (``buf_4``) through 10 um of met2,
7 um of met3 and 20 um of met4 to a met3 pin, so its driver joins the pin
only at met4.

What the flow does now
----------------------

From c83606e, ``flow/lib/views.tcl`` states the abstract's antenna values
from the routed strip as ``doc/handoff.rst`` (Views) gives them: an input's
gate area less the share of the limit that the strip's metal on the pin's
net takes, layer by layer from the pin's up, with a floor of a twentieth of
the gate area; and an output's diffusion only where the strip wires the net
on the pin's layer and below. On the strip of 99f9836 (the same layout in
the builds below), 388 of the 398 signal pins state a value: 160 input gate
areas are reduced, down_in_data[11]'s from 0.126 to 0.0497 um2, and 10 reach
the floor, each a net that the strip already protects with a diode of its
own; 9 outputs, ``dump_data[75]`` and ``dump_data[50]`` among them, state no
diffusion. ``test_mode`` drives nothing in the strip and states none.

The top's flow, its sign-off and the flat check all read that abstract.
With it the top's global route stage found 680 violations before its rounds
(659 on 99f9836's abstract) and put in 1,569 diodes and 289 jumpers over its
rounds (1,438 and 287).

The development build of 43e462e
--------------------------------

The top built on that abstract (``release_build_15.rst``) passes the flat
check, 5% below the limits: 0 nets over, with 435,588 instances, 94,040
nets and the same 1,226 nets joined across strip pins
(``reports_43e462e/antennas_flat_summary.txt``). On its route stage's
database, before the ECO rounds, the check passed too. The failing summary
of 99f9836 is ``reports_99f9836/antennas_flat_summary.txt``.

Not judged here: metal inside the SRAMs, whose inputs state 0.06 um2 of
gate and whose outputs 0.2905 um2 of diffusion on every layer, neither
measured from the macro's layout; and the difference between this check,
which reads routed DEF at the LEF's widths, and a measure on the GDS, which
read 1.3% to 1.8% higher on the failing nets of 99f9836.
