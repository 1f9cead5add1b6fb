Clock repeaters legalised before the trim
=========================================

Run ``cts-6``: the clock stage of c5049b6 (leaf buffers moved to their
flops, as in ``cts-5`` and ``route-8``) on ``5_place.odb`` of ``route-6``,
twice, in a build folder of its own at 8 threads. The second start adds one
step, and both report how far legalisation moves each clock cell. The
change is kept as ``cts-6.patch`` beside this record, against the clock
stage and global route of the main flow, which are those of ``route-7``.
It has not been routed.

Why
---

The setup miss of ``route-8`` came from a trim delay cell (HB2) that ended
19 um from the repeater that it feeds. The new report shows where that
happens. The tree builder's long-wire repair and the leaf move put
repeaters and leaf buffers where the wire needs them, some inside the SRAM
pin channels, which have no free sites. The trim cells then go in on top
of them, and the one legalisation after the trim puts a trim cell and its
repeater on opposite sides of a channel::

    cell master from_x from_y to_x to_y moved_um      (first start)
    wire23682 BUFx3_ASAP7_75t_SL 44.1 71.7 34.3 71.8 9.9
    clock_trim_2267 HB2xp67_ASAP7_75t_L 44.1 71.7 53.8 71.8 9.8
    clock_trim_3125 BUFx2_ASAP7_75t_L 44.1 71.7 34.4 71.5 9.8

The same split sits in the routed ``route-7``: the descriptor registers'
trim cell ``clock_trim_1801`` drives 15.5 fF of wire across a channel to its
repeater (``eco-5.rst``).

Change
------

The stage legalises the tree (leaf buffers, repeaters and clock gates)
right after the long-wire repair, and only then measures the arrivals and
inserts the trim cells beside legal cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (clock stage, placement parasitics)
     - ``cts-4`` (``route-7``)
     - c5049b6 (``cts-5``, again)
     - with the tree legalised first
   * - clock cells moved over 2 um by the first legalisation
     - not reported
     - 117, after the trim (40 of them trim cells, up to 10.2 um)
     - 77, before the trim (repeaters, leaf buffers and gates, up to 9.9 um)
   * - clock cells moved over 2 um by the later legalisations
     - not reported
     - 10, up to 2.7 um
     - 13, up to 3.3 um
   * - trim cells and leaf buffers
     - 3,185
     - 3,134
     - 3,297
   * - flop spread at SS, FF
     - 68.1, 51.0 ps
     - 68.5, 51.0 ps
     - 53.4, 44.3 ps
   * - port register farthest from the mean, SS and FF
     - 13.2, 12.6 ps
     - 13.3, 6.7 ps
     - 27.4, 21.2 ps (``u_stall.stall_back``)
   * - setup WNS at SS, hold WNS at FF
     - -1.6, +0.5 ps
     - -5.9, +0.5 ps
     - -6.6, -1.1 ps

The spread falls by 15 ps at SS, since the trim now works from legal
positions. One port register, the stall flop that takes ``out_ready``,
moves 27 ps from the mean, against 45.5 ps allowed at sign-off.

Global route
------------

A first start of the global route was stopped in its first timing round to
free the memory that the router of ``signoff-9`` needed. It was run again
from the beginning beside the sign-off run of ``signoff-9``, and ended with
setup met::

    corner setup_wns setup_tns hold_wns hold_tns     (after round 1)
    ss -47.6 -231.2 -19.6 -19.6
    ff 196.3 0.0 -35.8 -95.1
    corner setup_wns setup_tns hold_wns hold_tns     (stage end)
    ss 0.1 0.0 4.3 0.0
    ff 196.3 0.0 2.1 0.0

No overflow, 26.9% usage, 1.31 m of wire. The slew repair found 166 nets
and added 266 buffers. At the same stage ``route-8`` ended at -7.7 ps of
setup and ``route-6`` (the global route of ``route-7``) at 0.0 ps.

The route stage of the main flow then ran on this global route at 14
threads and ended with no markers after iteration 4 (50,664, 6,727,
4,457, 102, 0). On the route stage's own extraction, before any ECO::

    corner setup_wns setup_tns hold_wns hold_tns
    ss -11.1 -29.7 -2.9 -5.8
    ff 190.1 0.0 -10.1 -65.1
    clock pins 27187, worst slew 93.1 ps at g_coef[0].u_coef_buf.u_sram.select_macro[1]$_DFF_P_/CLK
    port registers clk ss: 874, mean 549.5 ps, farthest 54.3 ps from it at u_stall.stall_lane[2]$_DFF_P_/CLK

Against ``route-7`` at the same point (setup -3.2 ps, hold -20.1 SS and
-20.8 FF, clock slew 113.8 ps), hold and clock slew are better and setup
worse, and a stall register stands 54.3 ps from the port registers' mean,
over the 45.5 ps that sign-off allows. The ECO, finish and sign-off stages
were not run on it.

Not done: the ECO stage and any sign-off check. Before routing this, the stall
flop's arrival needs a look, because a port-register outlier grew to 73 ps
after routing in ``route-8``.
