Router repair iterations in the route stage
===========================================

Run ``route-5``: ``make route`` at 14 threads on ``7_1_grt.odb`` of
``route-4`` (RTL 39ad550, flow 2a91647), the first run of the route stage
with the delay cells for the reset pins and the router's iterations up to 16.
It stopped after iteration 1 on a fault of the script, and nothing was
saved except the router's snapshot of iteration 0. Run ``route-6`` is the
same stage with the fault mended and the iterations bounded at 1
(ffa80e4).

Reset delay cells
-----------------

The four HB4 cells went ahead of ``u_rst_sync.meta`` and
``u_ring_rst_sync.meta`` with a largest move of 0.9 um, and the incremental
global route of their 5 nets left no overflow.

Router iterations
-----------------

Pin access took 9 minutes. Iteration 0 gave the same markers as in
``route-4`` within a few dozen (49,066 against 49,050)::

    [INFO DRT-0199]   Number of violations = 49066.
    [INFO DRT-0267] cpu time = 09:20:14, elapsed time = 00:45:25, memory = 46424.11 (MB), peak = 47788.02 (MB)

Iteration 1, the second whole-die rip-up, took 73 minutes with the
machine's memory full and up to 12 GB in swap, and removed six markers in
seven::

    [INFO DRT-0199]   Number of violations = 6834.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
    Corner Spacing       0      0      0      0      1      0      0      0      0      0
    CutSpcTbl            0      0      0    143      0     47      0     11      0      2
    EOL                  0    318     56      0    131      0      5      0      1      0
    Metal Spacing       81     89   1731      0    102      0     17      0      2      0
    Recheck             28    864    564      0     55      0      0      0      0      0
    Short                0    148     22      1    107      0      0      0      0      0
    eolKeepOut           0   1503    281      0    506      0     15      0      3      0

Short markers fell from 5,089 after iteration 0 to 278. What is left is mostly end-of-line keep-out
on M2 and M4 and spacing on M3.

Then the router stopped::

    [ERROR ODB-0269] Unable to open /var/cache/rdoq-build/rdoq/drt_snapshots/build/rdoq/reports/drt_violations.rpt-1.rpt to write markers

The stage changes into the snapshot folder before the router runs, and the
report's path was made absolute inside the router's command line, that is,
after the change of folder, so it pointed under the snapshot folder. The
path is now made absolute first.

Time
----

With iterations 0 and 1 at 45 and 73 minutes and iteration 2 another
whole-die rip-up, the stage with its repair iterations (up to 16) runs for
about five hours on this machine, more than a working session leaves after
the other stages. ``route-6`` therefore ends after iteration 1, so that the
GDS and the sign-off checks can be taken on a route with about 6,800 markers
instead of 49,000. The repair iterations need a session of their own, with
the route stage started first.

Not done: iterations 2 to 16, extraction and any sign-off check on this
route.
