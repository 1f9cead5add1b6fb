Clock leaves moved to their flops
=================================

Run ``cts-5``: the clock stage on ``5_place.odb`` of ``route-6``, twice,
with a new step after the tree builder. A leaf buffer (a clock buffer that
drives only flops and the tree builder's dummy loads) more than 10 um from
the centre of its flops goes to that centre, with its dummy loads, before
the long-wire repair and the trim. The first trial ran at one thread beside
``route-7``, the second at 8 threads as the clock stage of ``route-8``.

Why
---

The hold misses and the clock slew of ``route-6`` and ``route-7`` sit on the
sequencer's descriptor registers. On the routed database of ``route-6``,
135 of 1,391 leaf nets have their buffer more than 10 um from the centre of
their flops, and 18 more than 30 um. The four slowest are the descriptor
leaves, whose BUFx12 buffers stand at x = 54 um beside their clock gate
while their flops lie at x = 19 to 31 um::

    net                                       flops  buffer to centre  worst slew (SS)
    clknet_4_7__leaf_u_seq.g_desc[1].desc_clk      9           29.4 um         117.3 ps
    clknet_4_6__leaf_u_seq.g_desc[0].desc_clk      9           33.2 um         108.5 ps
    clknet_4_4__leaf_u_seq.g_desc[0].desc_clk      8           33.9 um          89.2 ps
    clknet_4_1__leaf_u_seq.g_desc[1].desc_clk     10           32.1 um          85.2 ps

Other leaves as long, such as lane 1's operand registers at 29 um, stayed
near 40 ps, where the router used higher layers. The descriptor leaves'
extraction has single segments of 520 to 730 ohm, and the first of them has
38 ps of wire delay to its far flops at SS.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (clock stage, placement parasitics)
     - ``cts-4``
     - every leaf moved
     - only where the farthest flop gets nearer
   * - leaf buffers moved
     - 
     - 143
     - 130
   * - flop arrivals at SS before trim
     - 379.6 to 600.9 ps
     - 394.6 to 685.1 ps
     - 394.6 to 600.9 ps
   * - spread after trim at SS, FF
     - 68.1, 51.0 ps
     - 151.4, 97.6 ps
     - 68.5, 51.0 ps
   * - trim cells
     - 3,185
     - 3,138
     - 3,134
   * - setup WNS at SS, hold at FF
     - -1.6, +0.5 ps
     - -5.9, +0.5 ps
     - -5.9, +0.5 ps

Moving every leaf left one flop (``u_backtrace.win_op[29]``) 84 ps later
than any other at SS: its leaf's flops lay far apart, and from the centre
the wire to that one flop needed four more repeaters. The step now moves a
buffer only where that shortens the wire to its farthest flop. The worst
clock-pin slew on placement parasitics is 64.3 ps in all three (an SRAM
clock pin), since the placement estimate does not see the routed leaves'
resistance; the routed result is ``route-8``.
