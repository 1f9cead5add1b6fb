Clock tree of the RTL that takes D from the trellis
===================================================

Run ``cts-3``: ``make cts`` (8 threads) on the placement of ``place-3``,
with the hold margin of ``repair_both_corners`` lowered from 10 to 4 ps over
the 8 ps uncertainty. Corners SS and FF, placement parasitics, 5% derate.

The repair of ``cts-2`` had put about 10,000 delay cells on scan-in pins
within a few picoseconds of their limit. With the 4 ps margin the repair
found 4,616 hold endpoints (worst -73.8 ps at ``u_in_skid.second_data[48]/D``,
an input-port path with its zero minimum input delay against the clock's
insertion) and inserted 4,475 cells. Signoff judges hold with the 8 ps
uncertainty and no margin, so about 4 ps is left for the change from
placement to extracted parasitics; the ECO stage takes what is left after
routing.

::

    corner setup_wns setup_tns hold_wns hold_tns
    ss -0.3 -0.3 10.0 0.0
    ff 195.8 0.0 0.9 0.0
    clock pins 27187, worst slew 64.6 ps at g_coef[2].u_coef_buf.u_sram.u_macro/clk

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts-2`` (previous RTL)
     - ``cts-3``
   * - ``clk`` flops at SS (ps)
     - 528.0 to 591.3
     - 496.9 to 597.1, mean 517.8
   * - ``clk`` flops at FF (ps)
     - 307.1 to 346.1
     - 287.7 to 355.9, mean 301.0
   * - SRAM clock pins at FF (ps)
     - 
     - 240.3 to 273.6
   * - ``ring_clk`` flops at SS (ps)
     - 
     - 188.8 to 196.2
   * - trim cells and leaf buffers
     - 2,659
     - 1,719
   * - hold cells (repair's count)
     - about 7,600 (see ``cts-2``)
     - 4,475
   * - setup WNS / TNS at SS (ps)
     - -32.6 / -126.4
     - -0.3 / -0.3
   * - hold WNS at SS / FF (ps)
     - +19.1 / +6.3
     - +10.0 / +0.9
   * - instances
     - 210,380
     - 173,707
   * - stage time
     - 16 min (4 threads)
     - 13 min (8 threads)

The spread of the ``clk`` flops grew from 63 to 100 ps at SS. The trim
aims the early groups at the 90th percentile of the arrivals (523.8 ps) and
leaves the late ones, so the spread is mostly the late tail. FF hold
closes at +0.9 ps, below the 4 ps margin that the repair aimed for, and was
not looked into further. The clock-pin slews were measured at SS only.
