Hold at the launching register in the ECO stage
===============================================

Run ``eco-7`` repeats the ECO stage of ``eco-6`` on the same routed
database (``route-9``'s ``7_route.odb``, which the clean rebuild
``signoff-10`` reproduced byte for byte), with one step added: where a hold
path still misses its target after the data-cell swaps, its launching
register goes to RVT. The flow's RVT Liberty list now includes the
sequential library, which that needs. Flow a7ae530 with this record's
change.

Cause
-----

The five FF hold endpoints that ``eco-6`` left (-4.7 ps worst) had no data
cell that the swaps could take. Two are scan paths from QN straight to SI,
and three run through XOR cells or cells on the worst setup path. Their
launching registers had 267 to 483 ps of setup slack at SS. In the kit's SEQ Liberty at FF, the RVT
``SDFHx1`` has a clock-to-QN 6.5 ps longer than the LVT one at the lightest
load and 20.6 ps at the heaviest, with the same layout, so the swap keeps
every wire.

Fix
---

After the data-cell rounds, every path still under the 3 ps target gives
its launching register, if it is an LVT or SLVT flop whose outputs keep
40 ps of setup slack. Each such register becomes the RVT flavour of
the same cell. The clock-leaf step runs after it, on what is left.

Results
-------

On the flow's extraction, with the SDC read after it, which matched the
sign-off command's figures at SS setup and FF hold in ``eco-6``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco-6``
     - ``eco-7``
   * - setup at SS
     - +6.0 ps
     - +4.2 ps
   * - hold at SS, FF
     - +1.1, -4.7 ps (TNS -10.4)
     - +7.2, +0.4 ps (TNS 0)
   * - launching registers to RVT
     - none
     - 171 of 171 under 3 ps
   * - clock-leaf cells swapped
     - 81
     - 7
   * - cells swapped in all
     - 419
     - 516

Setup at SS lost 1.8 ps. The registers' own output paths kept at least
40 ps, so the loss comes from elsewhere. It was not traced in this run; a
register's clock pin load differs slightly between flavours, which moves
its leaf's arrival.

Not run: the sign-off command on this database, the project's own checks,
and the slew net of ``eco-6``, which this step does not touch.
