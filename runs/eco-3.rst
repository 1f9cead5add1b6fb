ECO by threshold-flavour swaps on route-7
=========================================

Run ``eco-3``: ``make eco`` (8 threads) on ``7_route.odb`` and
``7_route.spef`` of ``route-7``, with the ECO stage of ``eco-2`` unchanged.
It took 6 minutes.

::

    ECO: slew round 1, 6 drivers to SLVT
    ECO: hold round 1, 198 paths under 3.0 ps, 87 cells to RVT
    ...
    ECO: hold round 6, 137 paths under 3.0 ps, 0 cells to RVT
    ECO: 137 cells of another flavour, 121 of them to RVT for hold and 6 to SLVT for slew
    ECO: 137 cells swapped, every wire kept

Of the 137 swaps, 120 are LVT to RVT, 16 LVT to SLVT (10 for setup and 6
for slew) and one SLVT to RVT.

.. list-table::
   :header-rows: 1

   * - figure (route stage's extraction)
     - ``route-7``
     - after ``eco-3``
   * - setup at SS
     - -3.2 ps (TNS -8.0 ps)
     - +5.6 ps
   * - hold at SS
     - -20.1 ps (TNS -102.2 ps)
     - -8.5 ps (1 endpoint)
   * - hold at FF
     - -20.8 ps (TNS -276.6 ps)
     - -16.3 ps (TNS -102.8 ps)
   * - pins over the slew limit at SS
     - 20
     - 20, worst 0.363 ns (``held_rdata[5]/SI``)

The hold misses that remain are the sequencer's descriptor registers (the
clock leaves described in ``route-7.rst``) and one rate-table register
(``groups_held[1879]``, -6.0 ps). Their paths hold only XOR or half-adder
cells, cells already swapped, or cells without 40 ps of setup slack. The
slew pins are driven by registers or by cells that are already SLVT. Both
need changes that move wires: buffers for the slew pins, and the clock
stage's leaf buffers for hold.
