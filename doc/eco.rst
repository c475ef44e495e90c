==================
Metal-only changes
==================

Once the base layers of the chip are made, a fix to ``correlator_core`` or
``correlator_strip`` can change only metal. Both levels carry spare cells for
this, and the top's build applies its change list to the signed-off base as a
make stage of its own. These notes give the procedure for the next fix. The
plan derives the spare cells and names the base layers (plan, Spare cells and
metal-only ECOs), and ``doc/spare_cells.rst`` lists every spare group, its
position and which of its cells are in use.

How the build applies a change
==============================

The top's routed and signed-off layout is the base. Its final stage writes it
as ``build/correlator_core/6_base.*`` (database, DEF, netlists, SPEF and
GDS). The metal-only ECO stage reads ``6_base.odb`` and the change list
``eco/correlator_core.eco`` and writes ``7_metal_eco.odb``. The final stage
then writes ``6_final.*`` from that database, so the hand-off views, the
sign-off run and every project check read the ECO design.

The stage does the following, in this order:

- reads and checks the whole change list, and stops on a missing cell, pin or
  net before it changes anything;
- makes the disconnections and connections among base cells;
- maps each new cell onto the nearest free spare of its master, measured to the
  mean position of the pins that it will join or to a named base cell, frees
  that spare's inputs from its group's tie net, and makes its connections;
- removes a net that the change list leaves with no pin, and stops on one
  left with a driver and no load;
- stops if any base cell was moved, resized, added or removed;
- holds every other net's wiring as fixed special wiring, routes only the
  changed nets (the rewired nets, the spare's nets, the tie nets that lost
  pins and the nets that the list names to route again) and puts the held
  wiring back unchanged;
- stops if a changed net is left open, if the route has a violation, or if a
  changed net breaks the antenna rule.

A spare is free while every input is on its group's tie net and no output is
on a net. The stage's report ``reports/metal_eco_spares.rpt`` names the spare
that each new cell took and its distance from its pins.

Change list
===========

One statement a line, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Statement
     - Meaning
   * - ``cell HANDLE FUNCTION``
     - a new cell of ``sky130_fd_sc_hd__FUNCTION``, taken from the free spares
       and named ``HANDLE`` in the other statements
   * - ``cell HANDLE FUNCTION near INSTANCE``
     - the same, taken from the free spare nearest to a base cell, where the
       mean of the pins would pull the spare away from the loads
   * - ``net NAME``
     - a new net
   * - ``disconnect INSTANCE/PIN``
     - the pin of a base cell leaves its net
   * - ``connect INSTANCE/PIN NET``
     - the pin of a base cell or a new cell joins a net
   * - ``route NET``
     - a routed net of the base, other than a clock net, routed again with
       the changed nets, where their route needs its room; it counts as
       changed

The functions on offer are those of the spare groups: ``inv_2``, ``nand2_2``,
``nor2_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``buf_2``, ``buf_4``,
``buf_8``, ``dlygate4sd3_1``, ``sdfxtp_1``, ``sdfrbp_1``, ``sdlclkp_4`` at
both levels, and ``sdfstp_1`` at the top. A spare flop keeps ``SCD`` and
``SCE`` on its tie net unless the change list connects them.

Procedure
=========

1. Write the change in the level's change list, ``eco/correlator_core.eco``.
   Check each name against the base netlist ``6_base.v``. Keep the functional
   change in the RTL too, so that the equivalence checks have a reference.
2. Rebuild from the ECO stage. ``make final BLOCK=correlator_core`` reruns only
   the ECO stage, the final stage and what follows, since the base is
   unchanged.
3. Stream the GDS and run the checks::

      make build/correlator_core/6_base.gds final BLOCK=correlator_core
      make check-metal-eco BLOCK=correlator_core
      make handoff
      signoff run signoff/correlator_core.toml

   ``make check-metal-eco`` runs two checks. The DEF comparison fails on any
   cell moved, added or removed and on any net outside the stage's list of
   changed nets whose pins or wiring differ. The base-layer check compares
   every base layer of ``6_final.gds`` with ``6_base.gds`` shape for shape.
   The sign-off run's ``frozen`` check holds the base layers, pins, pin order,
   outline and clock tree to ``6_base.odb`` on its own. A change list that
   moves a clock pin onto a spare buffer changes the clock tree: take
   ``clock_tree`` out of the ``[frozen]`` keep list in
   ``signoff/correlator_core.toml`` and give the reason there.
4. Run ``make project-checks`` and ``make timing-reports``, and regenerate the
   spare-cell table with ``make spare-table``.
5. Hand the chip team the new masks, ``li1`` and everything above it. Every
   layer that the base-layer check compares is unchanged.

A change that needs a cell which no spare within reach provides, a diode, or
a change to a base layer is not metal-only, and needs a new base.

Limits
======

- Only the top has a change list. The strip holds spare cells in the same
  groups, but its build has no ECO stage yet, and a strip change would also
  change the layout that each of the four strip instances uses.
- The stage routes the changed nets with the base's pin access points, since
  the router crashed while writing new ones on a routed database.
- The held nets lose their global-route guides in the ECO database. Their
  wiring is unchanged.
