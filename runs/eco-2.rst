ECO by threshold-flavour swaps on route-6
=========================================

Run ``eco-2``: ``make eco`` (8 threads) on ``7_route.odb`` and
``7_route.spef`` of ``route-6``, with the ECO stage of b3af38e. After the
incremental router of ``eco-1`` failed, the stage no longer adds, moves or
resizes cells. It only swaps a cell between the kit's LVT, SLVT and RVT
flavours, which share one layout apart from the threshold implant layer, so
every wire stays as routed and the route stage's extraction stays valid.

Steps
-----

- Setup: ``repair_timing -sequence vt_swap`` to 5 ps above zero, with the
  clock-tree cells set dont_touch.
- Slew: the LVT driver of each net with a pin over the Liberty limit goes to
  SLVT, in up to two rounds.
- Hold: on each path under 3 ps at either corner, the cell nearest the
  endpoint that keeps at least 40 ps of setup slack goes to RVT, in up to six
  rounds. Registers, clock cells and the RVT XOR, XNOR and half adder (whose
  FF Liberty has other arcs than the SS one) are left out.
- The resizer session only chooses the swaps and writes them to
  ``eco_swaps.txt``. ``eco_apply.tcl`` then makes them on the route stage's
  database with ``swapMaster``, checks that every net keeps its wires, and
  saves ``8_eco.odb``.

::

    ECO: slew round 1, 7 drivers to SLVT
    ECO: hold round 1, 218 paths under 3.0 ps, 89 cells to RVT
    ...
    ECO: hold round 6, 153 paths under 3.0 ps, 0 cells to RVT
    ECO: 135 cells of another flavour, 119 of them to RVT for hold and 7 to SLVT for slew
    ECO: 135 cells swapped, every wire kept

.. list-table::
   :header-rows: 1

   * - figure (route stage's extraction)
     - ``route-6``
     - after ``eco-2``
   * - setup WNS / TNS at SS (ps)
     - -10.2 / -14.8
     - +6.6 / 0
   * - hold WNS / TNS at SS (ps)
     - -20.1 / -101.3
     - -6.2 / -6.2
   * - hold WNS / TNS at FF (ps)
     - -19.2 / -270.1
     - -14.3 / -100.0
   * - pins over the slew limit at SS
     - 38
     - 22

Faults met on the way
---------------------

- Without dont_touch on the clock tree, ``vt_swap`` took 14 clock buffers
  to SLVT in a trial on the clock stage's database, and the skew that
  followed cost 14 ps of setup.
- ``repair_timing`` on the routed database crashed in the global router's
  callback (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``,
  signal 11) until the router was put in incremental mode.
- The resizer removed the wires of every net on a cell that it swapped. The
  first ECO database of this run had unrouted nets, which the finish stage
  caught (``the final database has unrouted nets``). Hence the separate
  apply step.
- RVT Liberty read after the database timed the RVT cells faster than LVT
  at both corners in a trial (an INVx1 at 9.8 ps at FF, against 27.5 ps in
  a session that read the Liberty first), so the stage reads it first.
- Walking a path's points while asking for slack crashed OpenSTA
  (``sta::Path::prevArc``), so the pins of every path are read first.

What is left
------------

The 153 hold paths that no swap could lengthen have XOR or XNOR cells, cells
already swapped, or too little setup slack. Most end at the sequencer's
descriptor registers, whose routed clock leaf arrives about 100 ps late
(``route-6``), so the fix belongs in the clock stage. The 22 slew pins are
driven by registers or by cells that are already SLVT.

The apply step's wire test was seen to fail once on a bad input: a copy
that removes one net's wires before the swaps stopped with ``the swaps left
nets without their wires``.

Not done in this run: ECO moves that need new wires (buffers, resizing), and
any timing beyond the stage's own on the route stage's extraction, which
the sign-off groups give (``signoff-6``).
