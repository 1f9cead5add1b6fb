Routing: global route passes, detailed route does not fit the machine
=====================================================================

Run ``route-1``: ``make route`` (``flow/route.tcl``) on the tree of
``cts-1``, 4 threads. The stage ran pin access, global route on M2 to M7, an
electrical and a timing repair on global-route parasitics (setup, then hold
at SS and FF with a 10 ps margin), each followed by an incremental route,
and saved ``7_1_grt.odb``. It then stopped on its memory check ahead of the
detailed router, as it is meant to::

    detailed route: 209140 instances need about 63 GB, 36 GB available
    Error: route.tcl, 47 detailed route needs about 63 GB and only 36 GB are available

Global route
------------

No gcell is over capacity on any layer after any of the three routes. The
last congestion table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1424020        599283           42.08%             0 /  0 /  0
    M3             1857013        608067           32.74%             0 /  0 /  0
    M4             1479971        356941           24.12%             0 /  0 /  0
    M5             1408100         96667            6.87%             0 /  0 /  0
    M6             1047245        195007           18.62%             0 /  0 /  0
    M7             1056868          7225            0.68%             0 /  0 /  0
    Total          8273217       1862345           22.51%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (``cts-1``)
     - at global route (``route-1``)
   * - setup WNS / TNS at SS (ps)
     - -20.3 / -44.3
     - -3.1 / -9.9
   * - hold WNS at SS / FF (ps)
     - +10.7 / +7.2
     - +13.7 / +9.0
   * - hold buffers added in the stage
     - 7,250
     - 385
   * - overflow
     - 
     - 0
   * - wire length (m)
     - 
     - 1.40
   * - stage time
     - 12 min
     - 44 min

Detailed route memory
---------------------

The detailed router's memory follows the design, not the thread count.
Measured on stand-in placements of this floorplan and grid:

.. list-table::
   :header-rows: 1

   * - placement
     - instances
     - threads
     - peak memory
     - result
   * - stand-in, first iteration
     - 110,000
     - 4
     - 31 GB at 90% of the first iteration
     - stopped to spare the machine
   * - same, again
     - 110,000
     - 2
     - 25.6 GB at 20% of the first iteration
     - stopped to spare the machine
   * - smaller stand-in
     - 67,000
     - 4
     - 23.3 GB
     - routed, 0 violations in 59 min

That is 0.3 to 0.35 GB per 1,000 instances, so ``rdoq`` at 209,140 needs
about 65 GB, while the shared machine has 48 GB in all. ``route.tcl`` and
``eco.tcl`` therefore check the free memory first and stop with the figure.
Detailed route, the ECO stage, fill, the GDS and the hand-off views of
``rdoq`` were not made. The cell count is the cause, at about twice the
96,000 ceiling. Either fewer cells or a machine with about 80 GB is needed.

Stand-in test of the later stages
---------------------------------

The 67,000-instance stand-in (the flow's scratch top with smaller tables, in
this floorplan) went through the tree, both routes, fill, the GDS, the scan
description and all views, with ``repair_both_corners`` limited to hold in
copies of the scripts, since the stand-in's own logic misses setup by about
650 ps. Detailed route ended with 0 violations in 59 min at 23.3 GB. The
scan-shift simulation passed on its ``final.v`` and ``scan_chains.json``
(17 chains, 37,283 bits, 0 mismatches). Its first two ECO runs crashed the
detailed router: an incremental global route on the database read from disk
(a crash while loading guides), and fresh guides over the old wires (1.3
million markers, then a crash). ``eco.tcl`` now removes every signal wire and
routes again from fresh guides.
