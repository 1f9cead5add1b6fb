Detailed route to the end: no router markers after iteration 6
===============================================================

Run ``route-7``: ``make route`` on the global route of ``route-6``
(``7_1_grt.odb``, flow 3098b65, RTL 39ad550), with the route stage of
d271fbc, which runs the router to iteration 16 at 14 threads. The router
stopped by itself after iteration 6, with no markers left. The ECO, finish
and view stages followed (``eco-3``, flow d271fbc).

Detailed route
--------------

Iterations 0 and 1 gave the same markers as in ``route-6`` (48,886 and
6,653), since the thread count is pinned, and took 20 and 32 minutes
against 29 and 45. The rest followed quickly::

    [INFO DRT-0199]   Number of violations = 4452.     iteration 2, 17:44
    [INFO DRT-0199]   Number of violations = 98.       iteration 3, 9:20
    [INFO DRT-0199]   Number of violations = 11.       iteration 4, 0:50
    [INFO DRT-0199]   Number of violations = 11.       iteration 5, 0:06
    [INFO DRT-0199]   Number of violations = 0.        iteration 6, 2:36
    [INFO DRT-0267] cpu time = 16:17:41, elapsed time = 01:23:31, memory = 41411.77 (MB), peak = 47808.24 (MB)

Pin access took 4 minutes, and the whole stage 93 minutes. The router
again peaked at 47.8 GB and used up to 24 GB of swap.

A first start of this run set ``MALLOC_ARENA_MAX=4`` for the router, to see
whether fewer allocator arenas would lower its memory. Pin access then took
36 minutes of wall time and 5 h 55 min of CPU time, against 4 minutes and
54 minutes of CPU time without it, so the start was stopped and the setting
dropped.

Timing on the route's own extraction
------------------------------------

::

    corner setup_wns setup_tns hold_wns hold_tns
    ss -3.2 -8.0 -20.1 -102.2
    ff 194.8 0.0 -20.8 -276.6
    clock pins 27187, worst slew 113.8 ps at u_seq.desc[133]$_DFF_P_/CLK

Setup is 7 ps better than in ``route-6`` (-10.2 ps). Hold and the clock
slew are unchanged, since the clock tree is the same: the worst hold
endpoints are again the sequencer's descriptor registers
(``u_seq.desc[140]``, -20.8 ps at FF), behind leaf buffers that the clock
stage left up to 34 um from their flops. A routed leaf of that kind
(``clknet_4_7__leaf_u_seq.g_desc[1].desc_clk``, 9 flops) has 38 ps of wire
delay and 117 ps of slew at SS at its far flops, with single resistor
segments of 650 ohm in the extraction. Other leaves of that length that
the router took on higher layers stayed near 40 ps of slew. The clock stage
now moves such leaf buffers to their flops (trial ``cts-5``; run
``route-8``).
