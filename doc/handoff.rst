==============
Hand-off views
==============

``correlator_core`` goes to chip integration as a hardened block, and the chip
places four of them. Each core holds four copies of the ``correlator_strip``
partition and eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. These notes list
the files that the chip team takes from each level, how make builds them and what
they rest on. Port budgets and behaviour are in the integration notes and the
interface document.

Building
========

Both levels are first taken through their final stage (``make final`` for each
level). Then::

   make handoff

writes the views from each level's ``build/<level>/6_final.odb`` and the files next
to it. It only reads the databases: a missing one stops it, and it never starts a
flow stage. A view older than its database is written again.

- ``make handoff-strip`` writes the strip's abstract and Liberty views through the
  strip's own ``final-views`` rules into ``build/strip_views_final``, which the top
  reads too.
- ``make handoff-core`` does the same for the core into ``build/core_views_final``,
  adds the constraints of each mode, and checks that the core's netlist, SPEF and
  GDS exist and are not older than its database.
- Both put a copy of each view with a first line that names its generator in
  ``build/handoff/<level>/``, and check the level's GDS (``make check-gds``).
- ``make handoff`` runs both and copies those files to ``views/``, where they are
  committed. The netlists, SPEF and GDS stay in ``build/``.

The sign-off configuration of each level holds the committed views to the files in
``build/handoff`` under ``[[rebuilt]]``, so a view that changes without a new
commit fails the level's sign-off. ``make handoff-strip`` and ``make handoff-core``
must therefore run before each level's sign-off run.

Every view is written by ``flow/lib/views.tcl``, each corner and each mode in an
openroad session of its own. The sizes below come from the build of 1e7440c, release 1.2
(``runs/release_build_12.rst``), and the strip's from the build of 537e51a, release 1.1, which
release 1.2 keeps; sizes are in decimal kB and MB. The committed views are now those of the
release 1.4, the build of bafacd5 with the change list of fa8ae1b (``runs/release_build_14.rst``):
the strip's views are written from its new build, and the core's from the ECO design's
``6_final.odb``. Release 1.3.1's views stay at f41ea21, 1.3's at b55faec and 1.2's at 8d84780. On an earlier build (adb8017), ``make handoff
THREADS=4`` took 2 min 21 s with every view written afresh, and about 5 s when
they were up to date.

Deliverables
============

.. list-table:: Partition, per strip
   :header-rows: 1
   :widths: 18 44 10 28

   * - Deliverable
     - File
     - Size
     - Top cell
   * - Abstract
     - ``views/correlator_strip/correlator_strip.lef``
     - 80.0 kB
     - macro ``correlator_strip``, 1,304.56 x 334.56 um
   * - Liberty, ss
     - ``views/correlator_strip/correlator_strip__ss_100C_1v60.lib``
     - 337.3 kB
     - cell ``correlator_strip``
   * - Liberty, tt
     - ``views/correlator_strip/correlator_strip__tt_025C_1v80.lib``
     - 337.3 kB
     - cell ``correlator_strip``
   * - Liberty, ff
     - ``views/correlator_strip/correlator_strip__ff_n40C_1v95.lib``
     - 337.3 kB
     - cell ``correlator_strip``

.. list-table:: Core
   :header-rows: 1
   :widths: 18 44 10 28

   * - Deliverable
     - File
     - Size
     - Top cell
   * - Abstract
     - ``views/correlator_core/correlator_core.lef``
     - 47.5 kB
     - macro ``correlator_core``, 2,645.00 x 1,863.20 um (release 1.2)
   * - Liberty, ss, tt, ff
     - ``views/correlator_core/correlator_core__<corner>.lib``
     - 176.5 to 176.6 kB
     - cell ``correlator_core``
   * - Constraints, ``func``
     - ``views/correlator_core/correlator_core__func.sdc``
     - 472.6 kB
     - design ``correlator_core``
   * - Constraints, ``shift``
     - ``views/correlator_core/correlator_core__shift.sdc``
     - 289.5 kB
     - design ``correlator_core``
   * - Constraints, ``mbist``
     - ``views/correlator_core/correlator_core__mbist.sdc``
     - 472.6 kB
     - design ``correlator_core``
   * - Netlist
     - ``build/correlator_core/6_final.v``
     - 10.3 MB
     - module ``correlator_core``
   * - Netlist with supplies
     - ``build/correlator_core/6_final_supplies.v``
     - 21.1 MB
     - module ``correlator_core``
   * - SPEF, ss, tt, ff
     - ``build/correlator_core/6_final_<corner>.spef``
     - 21.1, 20.9 and 20.7 MB
     - design ``correlator_core``
   * - GDS
     - ``build/correlator_core/6_final.gds``
     - 71.7 MB
     - cell ``correlator_core``

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``. The
netlists and SPEF are written by the final stage (``make final``), and the GDS is
streamed from its DEF with the strips' routed layouts and the kit's SRAM layout.

Views
=====

Abstracts. ``write_abstract_lef`` takes the routed database. Every routing layer
that the level uses is blocked over the whole outline: met1 to met4 in the strip,
and met1 to met5 in the core, whose supply straps run on met5. Signal pins lie on
met2 and met3 at the edges, and the supply pins ``VPWR`` and ``VGND`` on met4 in the
strip and met5 in the core.

Antenna values. The parent's antenna check and repair read no metal inside a
level, so ``views.tcl`` states on each signal pin the values that make them
judge the parent's metal as the layout will be built, from the level's routed
database and the cell library's LEF:

- An input pin's ``ANTENNAGATEAREA`` is the gate area of the cells that it
  drives inside the level, diodes left out, less the share of the limit that
  the level's own metal on the pin's net already takes. On each metal layer
  from the pin's up, the parent's metal joins the same gates as the level's,
  so the stated area is the gate area times the least fraction of the limit
  that the level leaves on any such layer (cut layers by their own limit).
  Shapes are summed one by one, so overlaps count twice and the stated area
  errs small. Where the level's metal alone takes 95% of the limit or more,
  the pin states a twentieth of its gate area, and the parent protects it.
- An output pin's ``ANTENNADIFFAREA`` is its driver's diffusion area, stated
  only where the level wires the net on the pin's layer and below. A driver
  that joins the pin only through a higher metal protects no metal that is
  made before that one, and the parent's check would count it on every
  layer, so such a pin states none and the parent judges the net as
  undriven.

In the views of release 1.5 (``views/``), 388 of the strip's 398 signal
pins state a value: 160 inputs state a reduced gate area, 10 of them at the
floor (nets that the strip protects with a diode of its own), 9 outputs
state no diffusion, and ``test_mode`` drives nothing in the strip. Of the
core's 222 signal pins, every input states a gate area, 117 of them reduced
and 6 at the floor, and 35 outputs state no diffusion, since the top joins
their drivers to the pin only through a metal above the pin's; a chip's
antenna check then judges those nets as undriven.

``make check-antennas-flat`` judges the top's antennas with the strip's
routed cells and wiring laid in at each instance (``scripts/flat_antennas.py``),
so that the nets across the strip pins are judged whole, layer by layer.
The SRAMs stay abstracts there; their inside metal is not counted.

Liberty. ``write_timing_model`` takes the extracted final database at one corner
(the kit's max, nominal and min RC rules at ss, tt and ff), in the functional mode
with clocks propagated. Only one corner is loaded in each session, because with
several loaded the fast view takes the slow corner's clock-to-output and hides hold
misses at the parent. The level's port driving cells, uncertainty and derates are
left out, since the parent applies its own. The core's views time each strip by
the strip's view at the same corner and each SRAM by its typical view.

Constraints. For each mode, ``views.tcl`` reads the mode's constraints from
``constraints/correlator_core/`` on the final database as sign-off reads them: the
tree is built, the three corners are loaded with their SPEF, and the clocks are
propagated. ``write_sdc`` then writes them out. The result is plain SDC in ns and
pF, with every object resolved to a name of the final netlist, and it sources
nothing. Each port delay counts from the clock pin of the register nearest the
mean arrival of its clock over all three corners (``-reference_pin``). Sign-off
picks that register at each corner on its own, so its port figures can differ
from a session with these files by a few picoseconds. Sign-off also times with
on-chip variation and with recovery, removal and clock gating checks switched on.
These are settings of the timer rather than SDC, and the chip's timer needs them
too.

We read each of the three constraint files with the netlist, the core's SPEF at
each corner, the kit's Liberty, the SRAM's typical view and the strip's committed
views in OpenSTA (``sta``, one session per mode and corner). No constraint named
an object that the netlist lacks, and the worst slacks agree with the top's
sign-off run at 67f3ec7 within 2 ps:

.. list-table:: Worst slack from the hand-off files, against sign-off (ns)
   :header-rows: 1
   :widths: 14 20 16 16 16 16

   * - Mode
     - Corner
     - Setup
     - Sign-off setup
     - Hold
     - Sign-off hold
   * - ``func``, ``mbist``
     - ss_100C_1v60
     - +0.859
     - +0.861
     - +0.265
     - +0.263
   * - ``func``, ``mbist``
     - tt_025C_1v80
     - +3.055
     - +3.056
     - +0.056
     - +0.056
   * - ``func``, ``mbist``
     - ff_n40C_1v95
     - +4.143
     - +4.143
     - +0.007
     - +0.007
   * - ``shift``
     - ss_100C_1v60
     - +14.838
     - +14.838
     - +0.265
     - +0.263
   * - ``shift``
     - tt_025C_1v80
     - +16.969
     - +16.969
     - +0.056
     - +0.056
   * - ``shift``
     - ff_n40C_1v95
     - +17.857
     - +17.857
     - +0.007
     - +0.007

Netlist and SPEF. The netlist is flat below ``correlator_core`` and instantiates
``correlator_strip`` four times and the SRAM eight times as cells. Fill and tap
cells are in it, and have no Liberty. The SPEF holds the top's own nets only.
Flat timing or gate-level simulation across both levels also needs the strip's
netlist and SPEF (``build/correlator_strip/6_final.v`` and
``build/correlator_strip/6_final_<corner>.spef``), which ``make flat-timing``
reads, and the SRAM's views from the kit.

GDS. ``make check-gds BLOCK=correlator_core`` reads the core's GDS with klayout
and fails unless ``correlator_core`` is its one top cell, every cell below it is
defined and has layout, and the top places ``correlator_strip`` four times and the
SRAM eight times. On the build of 54527d1 it read the 77.3 MB file in 2.9 s:

.. code-block:: text

   read build/correlator_core/6_final.gds: 77.3 MB, 355 cells, 2.9 s
   top cell correlator_core
     correlator_strip                         x4        120 cells below it
     sky130_sram_1kbyte_1rw1r_32x256_8        x8        160 cells below it
     standard cells (sky130_fd_sc_hd__*)      x240867   157 different cells
     vias (VIA_*)                             x195286   10 different cells
   PASS cells below correlator_core: 354, every one defined and with layout
   PASS correlator_strip x4
   PASS sky130_sram_1kbyte_1rw1r_32x256_8 x8
   GDS CHECK PASS

``tests/gds/run.sh`` shows the check failing on a missing file, a truncated file,
a strip referenced but not defined, an SRAM without layout, a lost strip instance
and a renamed top cell.

Estimates
=========

The SRAM comes with a typical view only (TT, 1.8 V, 25 C), so every figure through
an SRAM is an estimate:

- Setup and hold on the SRAM's own paths (address, data and controls into the
  macro, read data into the capture flops) at every corner, in sign-off and in any
  timing run from these files. The constraints derate the SRAM's cell delays by 10%
  each way at every corner, which covers only part of the gap. The read data's
  output hold, 1.0 ns after the rising clock edge, is the kit model's figure, which
  the flow's run-time view adds as an arc (``flow/lib/sram_views.tcl``); a timing run
  that reads the kit's view instead has no hold check on the capture flops against
  the rising edge.
- The SRAM's pin loads at ss and ff. Its clock pins load the clock tree, so they
  enter the core's insertion in the Liberty views.
- MBIST at speed, and the 8 mW per macro that the power and IR figures assume.

No arc of the core's Liberty views runs through an SRAM: on ``6_final.odb`` at ss
in the functional mode, ``find_timing_paths`` found no path from an input port to
an SRAM input and none from an SRAM output to an output port. Everything inside
a strip in the core's views rests on the strip's own views.

Open
====

- The Liberty views of both levels are written without wire parasitics.
  ``extract_parasitics`` in ``views.tcl`` leaves the extraction in the database,
  and the timer sees it only once it is written and read back as SPEF, so every
  net is timed with its pin loads alone. At ss this puts the core's
  ``max_clock_tree_path`` at 2.58 ns against 4.52 ns with the extracted
  parasitics, and the strip's ``min_clock_tree_path`` at 1.48 ns against 2.24 ns.
  The port delays and capacitances of both views are low in the same way. The
  top's sign-off times the strips by these views, while flat timing and the
  clock check read both levels' SPEF and are not affected. The correction is to
  read the extraction back before ``write_timing_model``. It changes the strip's
  views, on which the top was built, so it waits for a rebuild of the top.
- Only the functional mode has Liberty views. Scan shift and MBIST at the chip are
  timed from the netlist, SPEF and constraints.
- The abstracts were not tried in a chip floorplan, and the constraints were read
  only by OpenSTA.
