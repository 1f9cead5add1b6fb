Routing of the RTL that takes D from the trellis
================================================

Run ``route-2``: ``make route`` (8 threads) on the tree of ``cts-3``. The
global route and its repairs ran first inside the old single route stage and
saved ``7_1_grt.odb``; that stage then stopped on its memory check, which had
counted the process's own 5 GB of database as used. The stage was split
(``flow/global_route.tcl``, ``flow/route.tcl``), the check now counts the
process's own memory as available, and the detailed route started from the
saved global route. Its ``7_1_grt.done`` digest was written by hand from
``make build/rdoq/7_1_grt.inputs``, since the database had come from the same
commands before the split.

Global route
------------

No gcell is over capacity on any layer after the three global routes. The
last congestion table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1201102        522026           43.46%             0 /  0 /  0
    M3             1585218        550988           34.76%             0 /  0 /  0
    M4             1261931        322398           25.55%             0 /  0 /  0
    M5             1212524        101343            8.36%             0 /  0 /  0
    M6              910645        213176           23.41%             0 /  0 /  0
    M7              919643          9745            1.06%             0 /  0 /  0
    Total          7091063       1719676           24.25%             0 /  0 /  0

The repairs on global-route parasitics: 29 buffers for 18 slew violations,
then setup (1,008 endpoints, 164 buffers, 760 resized) and hold (853
endpoints, 180 cells). The slack after the last incremental route::

    corner setup_wns setup_tns hold_wns hold_tns
    ss -2.1 -11.0 6.7 0.0
    ff 174.2 0.0 -11.3 -11.9

The worst setup path runs in lane 1's dequantizer
(``u_dequant.neg_q1 -> u_dequant.value_q[70]``, -2.1 ps). FF hold ends at
-11.3 ps, although the hold repair closed at +4.0 ps before the incremental
route and detailed placement that followed it; that endpoint was not traced.
Wire length 1.27 m. Stage time 32 minutes.

Detailed route
--------------

The router's memory grew through the first iteration (31.4 GB at 20%,
39.8 GB at 30%, 42.2 GB at 50%, 47.0 GB at 80%), past the two-point estimate
of 43 GB for 174,819 instances. A 16 GB swap file was added to the machine
at 50% of the first iteration to keep the router from being stopped for
lack of memory.

The first iteration ended after 40 minutes with 55,748 markers (peak
47.8 GB). The first optimisation iteration then took 54 minutes, with 8 to 10 GB in
swap, and left 8,329 markers::

    [INFO DRT-0199]   Number of violations = 8329.
    [INFO DRT-0267] cpu time = 06:25:52, elapsed time = 00:53:33, memory = 45066.64 (MB), peak = 47819.83 (MB)

The second optimisation iteration was running when the session ended, so no ``7_route.odb``, extracted timing, GDS, views or
sign-off run exist for this RTL.

What follows. At 174,819 instances the router takes the whole machine. Its
memory grew by about 8 GB between 20% and 30% of the first iteration, when
the markers appeared, so the two-point estimate in ``check_route_memory``
undercounts a real design by about 5 GB. The ways on are fewer instances
(the size check's bar would take about 10,000 more cells off), fewer
markers in the first iteration (where they lie was not read), or a machine
with more memory.
