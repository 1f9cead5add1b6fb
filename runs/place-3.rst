Synthesis and placement of the RTL that takes D from the trellis
================================================================

Run ``place-3`` (with its synthesis, ``synth-3``): ``make place THREADS=8``
on commit 39ad550, with the flow of commit 8ab66a0 (Kogge-Stone
carry trees only in the seven units that need them, ABC's buffers removed
before the outline is sized). Slow corner, ideal clocks, placement
parasitics, 5% derate, 27 ps uncertainty.

Taking each mode's distortion from the trellis removed four of the six
reconstruction units and the squares of the other two, and sharing lane 0's
level-zero error and pair removed two squares and eight pair stages from each
of the other lanes. The ACS grew from 3,391 to 7,043 cells a lane, because its
rate and distortion sums are kept as sum and carry words, a cycle behind the
compare, so that they fit the cycle and load nothing in the loop.

Cells per unit, from ``reports/synth_units.txt`` (synthesis with the same
script before and after the change):

.. list-table::
   :header-rows: 1

   * - unit
     - before, cells each
     - ``synth-3``, cells each
   * - ``rdoq`` (whole)
     - 186,696 (29,864 flops)
     - 157,333 (27,300 flops)
   * - ``rdoq_lane`` (3)
     - 35,754
     - 38,669
   * - of which ``rdoq_branch``
     - 24,194
     - 23,617
   * - of which ``rdoq_acs``
     - 3,391
     - 7,043
   * - ``rdoq_backtrace`` with its reconstruction units
     - 51,011 (six units of 7,379)
     - 12,845 (two units of 4,645)
   * - ``rdoq_rate_table``
     - 17,116
     - 17,180

The size check reads 148,460 logic cells against its bar of 144,000, so it
stays open (``signoff/pending``). Lanes 1 and 2 are larger than lane 0's
share suggests because each still forms eight exact squares.

.. list-table::
   :header-rows: 1

   * - figure
     - ``place-2``
     - ``place-3``
   * - cells after synthesis
     - 189,687
     - 156,781 flat (8,133 of them ABC's buffers, removed at floorplan)
   * - placed instances, taps included
     - 194,326
     - 163,778 (7,979 taps)
   * - die (um)
     - 382.2 x 173.6
     - 356.9 x 162.0
   * - utilization, start and placed
     - 52%, 56%
     - 52%, 58%
   * - WNS / TNS (ps)
     - -3.4 / -3
     - -2.8 / -14.5
   * - ACS loop slack (ps)
     - +123.0
     - +114.7
   * - SLVT share
     - 
     - 0 of 154,663 cells

The worst path now runs inside a lane's branch unit, from the least branch
register to the normalised branch::

    g_lane[1].u_lane.u_branch.least_q[1] -> g_lane[1].u_lane.u_branch.normal_q8[130]
    -2.8   slack (VIOLATED)

``make check-floorplan`` passes: 17 chains of 1,658 or 1,659 flops on ``clk``
and 645 on ``ring_clk``, 80 logic cells in the pin channels, the
rate-table strip at 53.7% and the lane band at 55.2%. Stage time: 19 minutes
from synthesis to placement at 8 threads.
