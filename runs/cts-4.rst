Clock trim target
=================

Run ``cts-4``: the clock stage three times on one ``5_place.odb``
(RTL 39ad550, flow of 439c980), 4 threads each, side by side, with the trim
aimed at three points of the SS arrival distribution of the ``clk`` flops.
Placement parasitics, corners SS and FF. The 90% target is the stage as it
was, and it gave the same figures as ``cts-3``. The port-register line is the
new report of ``report_clock_tree``: the 874 flops that take or drive the
data ports, and the one farthest from their mean.

.. list-table::
   :header-rows: 1

   * - trim target (quantile)
     - 0.90
     - 0.97
     - 0.995
   * - target at SS (ps)
     - 523.8
     - 536.9
     - 558.1
   * - trim cells and leaf buffers
     - 1,719
     - 2,233
     - 3,185
   * - ``clk`` flops at SS: min, mean, max (ps)
     - 496.9, 517.8, 597.1
     - 508.3, 529.8, 597.1
     - 528.9, 551.5, 597.0
   * - spread at SS / FF (ps)
     - 100.3 / 68.2
     - 88.8 / 60.6
     - 68.1 / 51.0
   * - port registers, farthest from mean at SS / FF (ps)
     - 17.1 / 12.7
     - 14.0 / 13.2
     - 13.2 / 12.6
   * - hold endpoints found / cells inserted
     - 4,616 / 4,475
     - 4,799 / 4,240
     - 5,853 / 5,003
   * - setup WNS / TNS at SS (ps)
     - -0.3 / -0.3
     - -1.9 / -14.0
     - -1.6 / -11.3
   * - hold WNS at SS / FF (ps)
     - +10.0 / +0.9
     - +10.0 / +1.1
     - +9.6 / +0.5
   * - worst clock-pin slew (ps, SS)
     - 64.6
     - 64.2
     - 64.3

The latest flops stay where they were (597 ps), so the trim can only lift
the early leaves toward them. At 0.995 the spread falls by a third. The hold
repair then inserts 528 more cells, since a later clock widens the hold
window of the input ports, whose minimum input delay is 0. Setup after the
stage's repair is within 2 ps in all three.

All port registers are within 17 ps of their mean here, so the 81.5 ps of
``u_backtrace.win[0]`` in ``route-4`` came from its routed clock wires,
which the routed database will show.

The stage now aims at the 0.995 quantile. Not judged here: global and
detailed route, and the skew on the worst routed paths, which the next route
shows.
