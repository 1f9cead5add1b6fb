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

The finish stage and the sign-off command's ``slack`` group
(``signoff run --only slack -j 2``) then ran on this database::

    OPEN  slack        34 of 36 items passed, 2176 s
            fail hold/func/FF: -0.000368 ns (at least 0), in_hdr to u_in_skid.head_valid$_SDFF_PP0_/D; 1 of 54677 endpoints miss
    figures: period_ns=0.909 setup_slack_ns=0.004183 hold_slack_ns=-0.000368

Setup is +4.2 ps at SS, +124.3 at TT and +173.2 at FF; hold is +7.2 ps at SS,
+2.6 at TT and -0.4 ps at FF on one endpoint, the same in shift mode. The
five endpoints of ``eco-6`` all pass.

The one miss is an input path, ``in_hdr`` through ``input129``, an SLVT
``XNOR2x2`` and ``NAND2x2`` and an RVT ``AOI21x1`` to the port register
``u_in_skid.head_valid``. The flow read it at +0.4 ps. In a session with both
corners loaded, the SDC's reference register is the one nearest the mean at
both corners together, 3.3 ps later than the FF mean here, while the sign-off
command picks the register nearest the FF mean in its FF run. The flow's
margin of 3 ps did not act, because no cell on the path may be slowed: the
SLVT cells also carry the setup-critical path to ``in_ready`` (+4.2 ps), and
the capture register's leaf is a port register's, which the clock step
leaves alone to keep port-register skew as routed.

Setup at SS lost 1.8 ps. The registers' own output paths kept at least
40 ps, so the loss comes from elsewhere. It was not traced in this run; a
register's clock pin load differs slightly between flavours, which moves
its leaf's arrival.

Not run: the rest of the sign-off command on this database and the
project's own checks. The slew net of ``eco-6`` is not touched by this step.

Next: the port register's own leaf buffer as a candidate of the clock step,
with a bound on how far its arrival may move, or port budgets read per
corner in the ECO stage.
