First synthesis of the full RTL, three lanes
============================================

This is the first count of the whole design at ``NUM_LANES`` = 3, taken with
``make synth`` (``flow/synth.tcl``) on the working tree at commit 6f9fbd9.
Flops map to DFFHQNx1 and logic to LVT at the slow corner, with the
Kogge-Stone carry map and ABC at a 909 ps target. The hierarchy is kept
through mapping so that every unit is counted, and flattened afterwards.

The first attempt stopped in the final check:

.. code-block:: text

   Warning: Cell rdoq.g_lane[0].u_lane.cb_q is an unmapped internal cell of type $mem_v2.
   ...
   ERROR: Found 27 problems in 'check -assert'.

``read_slang`` takes every unpacked array for a memory. The lane's and the
reconstruction unit's delay lines are arrays whose stages sit behind
separate clock gates, so ``memory_map`` refused them ("write clock 1 is
incompatible with other clocks"). The design has no inferred memory at all
(the SRAMs are macros), so we now read the sources with
``--no-implicit-memories`` and every array becomes plain flops.

Result
------

The flat netlist holds 202,998 cells, 27,907 of them flops, over
33,855 um2 including the nine SRAMs (8,260 um2 in Liberty area). Counts per
unit, with everything below each unit included:

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells each
     - cells
     - flops
   * - ``rdoq_lane``
     - 3
     - 37,783
     - 113,350
     - 11,630
   * - of which ``rdoq_branch``
     - 3
     - 25,589
     - 76,769
     - 7,683
   * - of which ``rdoq_acs``
     - 3
     - 3,501
     - 10,503
     - 576
   * - ``rdoq_backtrace`` with decision
     - 1
     - 57,801
     - 57,801
     - 7,718
   * - of which ``rdoq_recon``
     - 6
     - 8,492
     - 50,957
     - 6,630
   * - ``rdoq_rate_table``
     - 1
     - 21,950
     - 21,950
     - 6,008
   * - ``rdoq_seq``
     - 1
     - 4,294
     - 4,294
     - 614
   * - ``rdoq_out``
     - 1
     - 2,318
     - 2,318
     - 788
   * - ``rdoq_rate_ring``
     - 1
     - 1,295
     - 1,295
     - 643
   * - SRAM banks and buffers, input skid, stall, reset synchronisers, top level
     -
     -
     - 4,020
     - 1,062

The units add up to 205,028 cells and 28,463 flops (the SRAMs and 362 clock
gates included). Flattening removes another 2,030 cells whose outputs nothing
reads across unit boundaries. Of the 202,998 cells, 28,033 are single inverters and 10,017 are ABC's
BUFx2. Most inverters follow flops: DFFHQNx1 has only QN, so a register
that feeds another register directly, as in every delay line, costs an
inverter. The placement flow removes the buffers and buffers again where
slew and load need it.

One lane costs 37,783 cells. With ``NUM_LANES`` = 2 the design would hold
about 165,000 cells (the total less one lane, before the small cost of the
second pass in lane 0). This is an estimate, not a synthesis.

What it means
-------------

The plan counted 56,000 cells with 14,000 flops, and the specification's
ceiling is 96,000. Both lane counts are far above it, so choosing
``NUM_LANES`` by cell count does not settle the size: the branch-cost unit
(26,000 cells and 2,600 flops a lane) and the six reconstruction units
(51,000 cells) carry most of the excess. The floorplan follows the
synthesized area, so the die grows to about 387 x 176 um at 52%.

Not checked here: timing after synthesis (see the placement record), and
the SLVT share, which is zero at this stage because only LVT is mapped.
