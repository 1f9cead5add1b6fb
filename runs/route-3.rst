Detailed route on a rebuilt database
====================================

Run ``route-3``: ``make grt`` and then ``make route`` (8 threads) from an
empty build folder, on RTL 39ad550 and flow fe61780. The machine was new, so
every stage ran again from synthesis. Synthesis, placement, the clock tree
and the global route gave the same figures as ``synth-3``, ``place-3``,
``cts-3`` and ``route-2`` (placement WNS -2.8 ps and TNS -14.5 ps; after the
tree setup -0.3 ps at SS and hold +0.9 ps at FF; at global route setup
-2.1 ps at SS and hold -11.3 ps at FF, no overflow). The stages to global
route took two hours. A 24 GB swap file was added to the machine before the
route, as in ``route-2``.

The route stage first ran with ``-droute_end_iter 10``. It was stopped at
40% of the first iteration, since at that pace ten iterations could not end
within the working session and the router keeps nothing until it ends. The
stage was then bounded at ``-droute_end_iter 1`` and started again.

First iteration
---------------

Pin access took 17 minutes. The first iteration took 83 minutes and peaked
at 47.8 GB, with up to 9 GB in swap, and ended with the same count as in
``route-2``::

    [INFO DRT-0199]   Number of violations = 55748.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    432      0    257      0     32      0     14      0
    EOL                  0   2604      0    542      0    346      0     10      0      3      0      2
    Metal Spacing      242   1157      0   5451      0    585      0    143      0     23      0      2
    Recheck             49  11133      0   6744      0   1226      0    116      0     25      0      2
    Short                0   4956    198    710     58    630     30    192      9    110      0      0
    eolKeepOut           0  14133      0   1844      0   1665      0     48      0     18      0      6
    [INFO DRT-0267] cpu time = 10:26:51, elapsed time = 01:23:47, memory = 46781.52 (MB), peak = 47844.54 (MB)
    Total wire length = 1003517 um.

M2 holds 34,000 of the 55,748 markers (61%), and M3 most of the rest. Every
cell pin is on M1 and the signal layers start at M2, so all 519,117 pin vias
land on M2, and the global route still put 43% of M2's capacity in use
(``route-2``). The router's own bound counts from iteration 0, so
``-droute_end_iter 1`` runs two iterations, and the second one (a full
rip-up pass, 54 minutes in ``route-2``) started after the first. It was
stopped at 10% (9 minutes, 47.1 GB), since at that pace it would have ended
after the working session, so no ``7_route.odb`` was saved. This machine
ran the first iteration in 83 minutes, where ``route-2`` took 40.

Fix planned
-----------

Less demand on M2 at global route. The layer adjustment is 0.25 on every
layer; it goes up on M2 (and less on M3), so that the global route moves
wires up and leaves M2 to the pin vias. A first global route from the
tree's database with adjustments of 0.5 on M2 and 0.3 on M3 (0.25 above),
outside the flow and before repair, gave no overflow, and took M2's demand
from 522,026 to 411,752 (route-2's last table against this first one)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              796824        411752           51.67%             0 /  0 /  0
    M3             1469645        549664           37.40%             0 /  0 /  0
    M4             1261931        395867           31.37%             0 /  0 /  0
    M5             1212524        141704           11.69%             0 /  0 /  0
    M6              910645        246646           27.08%             0 /  0 /  0
    M7              919643         17350            1.89%             0 /  0 /  0
    Total          6571212       1762983           26.83%             0 /  0 /  0

Wire length rose from 1.27 m to 1.30 m. These adjustments are now in
``flow/global_route.tcl``; the whole stage with its repairs, and the
detailed route after it, have not run with them. The route stage is now bounded
at ``-droute_end_iter 0``, and the ECO stage, whose router keeps the saved
wires and repairs their violations, takes the later iterations.

The ECO stage now routes incrementally (``flow/eco.tcl``): it reads the
route stage's SPEF instead of extracting again, since a new extraction
drops the router's patches; setup repair sizes, swaps and clones but adds no
buffers on the routed database; and only nets whose pins changed or moved
lose their wires. On a small block outside this repository (about 5,700
instances) this ECO left 89% of the untouched nets' wires as they were, and
a detailed route on a saved database with 63 violations cleared them all.
Its early passes still cover the whole die, so on rdoq it is expected to
take over half the time of a first route. It has not run on rdoq.

Not done in this run: a finished detailed route, the ECO, the GDS, views
and any sign-off check of layout, decks or extracted timing.
