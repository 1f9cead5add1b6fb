First clock tree on the full design
===================================

Run ``cts-1``: ``make cts`` (``flow/cts.tcl``) on the placement of the RTL at
ae64d66 with the flow of dccd9e2 (ABC at 700 ps), 12 minutes at 4 threads.
Slow corner SS with maximum RC and fast corner FF with minimum RC, placement
parasitics, 5% derate, 27 ps setup and 8 ps hold uncertainty, SDC re-read
with the tree built.

The stock tree builder put clock gates with small subtrees about 90 ps later
than gates with deep ones, which spread the flop arrivals from 433 to 551 ps
and took setup to -246 ps on a trial of the first netlist. The stage now trims
the tree: delay cells on the clock input of early gates and leaves, aimed at
the 90th percentile of arrival, with large leaves split. The SRAM clock pins
hang on the register tree ahead of the flops that drive them.

From ``build/rdoq/reports/cts_clock_tree.txt`` and ``cts_slack.txt``:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - sinks
     - min (ps)
     - mean (ps)
     - max (ps)
     - spread (ps)
   * - ``clk`` SS, flops
     - 28,663
     - 462.7
     - 489.8
     - 534.5
     - 71.8
   * - ``clk`` SS, SRAMs
     - 9
     - 397.0
     - 411.6
     - 441.0
     - 43.9
   * - ``clk`` FF, flops
     - 28,663
     - 271.6
     - 287.2
     - 313.2
     - 41.6
   * - ``ring_clk`` SS
     - 645
     - 198.1
     - 200.3
     - 203.8
     - 5.7

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - SS
     - -20.3
     - -44.3
     - +10.7
   * - FF
     - +158.7
     - 0
     - +7.2

The two failing setup endpoints are clock-gate enable checks in ``u_out``.
Hold repair added 7,250 buffers, most on scan paths between flops under
different clock gates, and the trim added 1,979 delay cells. The worst
clock-pin slew is 66.0 ps at SS (the kit's 60 ps bar applies at the typical
corner, which was not timed here).

Not done in this run: the typical corner, the shift mode, and any timing with
extracted parasitics.

Global route
------------

``make route`` then ran global route on the tree's database (2 min 35 s,
199,160 nets, signals on M2 to M7) with no overflow on any layer, from
``build/rdoq/logs/route.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1424020        600239           42.15%             0 /  0 /  0
    M3             1857013        609210           32.81%             0 /  0 /  0
    M4             1479971        357564           24.16%             0 /  0 /  0
    M5             1408100         97228            6.90%             0 /  0 /  0
    M6             1047245        193253           18.45%             0 /  0 /  0
    M7             1056868          6837            0.65%             0 /  0 /  0
    Total          8273217       1864331           22.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1400357 um

Detailed route was not started. On a 110,000-cell trial placement it reached
31 GB at four threads and 25.6 GB at two threads within its first iteration,
so at about 206,000 cells it would need an estimated 55 to 65 GB, more than
this machine's 48 GB. Timing after global route was still being repaired
when the session ended and is not recorded.
