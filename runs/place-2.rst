Placement of the restructured datapath
======================================

Run ``place-2``: ``make synth place`` with the flow of commit 6de5566 on the
RTL of commit ae64d66 (multiplies ending in carry-save pairs, squares in 8-bit
parts, alternating-polarity copy stages, a kept read-select copy per 32 bits
in each SRAM wrapper, a stall copy for the east skid). Placement now runs
``repair_timing`` after its electrical repair, and ``scan_en`` is buffered.
Slow corner, ideal clocks, placement parasitics, 5% derate, 27 ps
uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - ``place-1``
     - ``place-2``
   * - cells after synthesis
     - 205,028
     - 189,687
   * - flops
     - 28,463
     - 29,864
   * - die (um)
     - 389.3 x 177.1
     - 382.2 x 173.6
   * - aspect
     - 2.198
     - 2.202
   * - utilization, start and placed
     - 52%, 56%
     - 52%, 56%
   * - WNS (ps)
     - -164
     - -3.4
   * - TNS (ns)
     - -31.4
     - -0.003
   * - ACS loop slack (ps)
     - +97.5
     - +123.0
   * - slew, capacitance, fanout violations
     - 14,000 pins on ``scan_en``
     - 0

The one failing endpoint is a lane's rate-sum register, reached from the
``first_held`` register through a 37-load buffer::

    g_lane[0].u_lane.first_held[18] -> g_lane[0].u_lane.u_acs.rate_sum_n[62]
    862.5   data arrival time
    859.1   data required time
     -3.4   slack (VIOLATED)

The clock tree will change every slack, so this run only shows that the RTL's
stages fit the period at placement. The trial netlist's goal (WNS no worse
than about -45 ps) is met. The cell count is still 1.98 times the 96,000
ceiling, and the size check stays in ``signoff/pending``.
