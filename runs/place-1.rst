First placement at full size
============================

Run ``place-1``: ``make place`` at commit 556faef (netlist of run
``synth-1``), slow corner (LVT and SLVT SS Liberty), ideal clocks, placement
parasitics, 5% derate, 27 ps setup uncertainty. The die came out at
389.3 x 177.1 um (aspect 2.198) from 52% starting utilization, and 56% after
port buffers and electrical repair. Sixteen scan chains of 1,742 flops on
``clk`` and one of 645 on ``ring_clk`` were stitched by location.

From ``build/rdoq/reports/place_summary.txt`` and a count of failing
endpoints by unit on the same database:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - global placement
     - -116
     - -12.4
     - 518
   * - detailed placement
     - -164
     - -31.4
     - 826

.. list-table::
   :header-rows: 1

   * - unit (detailed placement)
     - failing endpoints
     - worst slack (ps)
   * - reconstruction units, square stage
     - 125
     - -164
   * - ``u_seq``, coefficient word to broadcast
     - 14
     - -156
   * - lanes (candidate multiply, squares, branch)
     - 587
     - -123
   * - reconstruction units, other stages
     - 87
     - -99
   * - ``u_backtrace``
     - 4
     - -46
   * - ``out_valid`` port
     - 1
     - -38
   * - ``u_stall`` (ports to stall flops)
     - 5
     - -17
   * - ``u_rate_table``
     - 3
     - -11

The ACS loop met with 97 ps to spare::

    g_lane[2].u_lane.u_acs.rate_sum[22] -> g_lane[2].u_lane.u_acs.rate_sum[62]
    753.4   data arrival time
    850.9   data required time
     97.5   slack (MET)

Causes. The 16-bit squares sit in one stage and take 1,018 ps once placed
(``abs_major_q`` to ``square_major_q`` in each reconstruction unit). The
candidate multiply's first stage was a ripple chain of AO32 cells. In the
SRAM wrappers one ``read_done`` flop drove all 128 select inputs of the read
data through 330 ps of buffers. ``out_valid`` was gated by a stall copy that
the placer left near the backtrace. ``scan_en`` was left unbuffered in this
run (14,000 loads), because the functional constraints hold it constant; the
placement script now lifts that for its electrical repair.

Fixes that followed. Squares and small multiplies split over two stages with a
carry-save pair between them; a kept copy of the read select per 32 bits in
each SRAM wrapper; a sixth stall copy for the east skid. The goal of the
trial netlist (WNS no worse than about -45 ps after placement) is not met by
this run.
