Clock tree with 40 um clock wires
=================================

Run ``cts-2``: ``make cts`` on the same placement as ``cts-1``, with the
clock-wire limit of ``repair_clock_nets`` lowered from 60 to 40 um. Corners,
parasitics and reports as in ``cts-1``.

A session of our own with the TT Liberty read the tree of ``cts-1`` at 62.6
ps on its worst register clock pin, and 13 pins were over the 60 ps that
sign-off allows at TT. They sat on leaf nets of about 60 um that the tree
builder drives straight from a BUFx12::

    OVER 61.0 u_backtrace.g_recon[0].u_recon.cr_held[55]  loads=14  hpwl=62.86

With a buffer every 40 um the same reading gives 42.9 ps. The longer tree
raises the insertion delay by about 65 ps and costs 12 ps of setup. The
repair's own summary line reports 148 hold buffers. That line is wrong:
a count of the masters in ``6_cts.odb`` against ``5_place.odb`` shows 10,280
delay cells (9,244 HB4, 446 HB3, 329 HB2, 261 HB1) added by the hold repair,
nearly all on scan-in pins (9,488 hold endpoints before repair, worst
-91.5 ps with the 10 ps margin, at ``u_out.g_record[0].held[119]/SI``).
The database holds 210,380 instances. Some of the 10,280 may come from
the trim (2,659 delay cells and leaf buffers); the split between the two was
not counted.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts-1`` (60 um)
     - ``cts-2`` (40 um)
   * - ``clk`` flops at SS (ps)
     - 462.7 to 534.5, mean 489.8
     - 528.0 to 591.3, mean 554.1
   * - ``clk`` flops at FF (ps)
     - 271.6 to 313.2, mean 287.2
     - 307.1 to 346.1, mean 320.9
   * - port registers, worst offset from the mean at SS / FF (ps)
     - 
     - 28.9 / 18.9 (1,069 registers, bar 45)
   * - SRAM lead over their launching flops at FF (ps)
     - 42 to 53
     - 42 to 56
   * - worst register clock-pin slew at TT (ps)
     - 62.6 (13 pins over 60)
     - 42.9
   * - trim cells and leaf buffers
     - 1,979
     - 2,659
   * - hold buffers (repair summary line)
     - 7,250
     - 148 (the database holds 10,280 delay cells)
   * - setup WNS / TNS at SS (ps)
     - -20.3 / -44.3
     - -32.6 / -126.4
   * - hold WNS at SS / FF (ps)
     - +10.7 / +7.2
     - +19.1 / +6.3
   * - stage time (4 threads)
     - 12 min
     - 16 min

The port-register offsets and the TT slews come from sessions of our own on
placement parasitics. Sign-off measures both on the extracted layout, which
does not exist yet (``route-1``).
