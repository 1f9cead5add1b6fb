First synthesis at full size
============================

Run ``synth-1``: ``make synth`` (``flow/synth.tcl``) at commit bb70131, three
lanes, LVT SS Liberty, 909 ps target. The netlist is flat and every flop is
DFFHQNx1.

The first attempt stopped in the final check::

   Warning: Cell rdoq.g_lane[0].u_lane.cb_q is an unmapped internal cell of type $mem_v2.
   ERROR: Found 27 problems in 'check -assert'.

``read_slang`` took every unpacked array for a memory, and ``memory_map``
refused the lanes' delay lines, whose stages sit behind separate clock gates.
The design has no inferred memory (the SRAMs are macros), so the sources are
now read with ``--no-implicit-memories``.

Cells per unit, from ``build/rdoq/reports/synth_units.txt``:

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells each
     - cells
     - flops
   * - ``rdoq`` (whole)
     - 1
     - 205,028
     - 205,028
     - 28,463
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
   * - ``rdoq_backtrace`` (with six ``rdoq_recon`` and ``rdoq_decide``)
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

Cell area is 33,900 um2 with the macros (8,424 um2 of it), against the plan's
6,800 um2 of cells. The count is 3.7 times the planned 56,000 (and 4.3 times
the statement's 48,000). It also exceeds the locked ceiling of 96,000 cells
and the size check's 144,000 logic cells.

Where the cells go. About 26,000 of the 205,000 are inverters on flop
outputs, because the only scan-capable flop of the kit has QN alone. Each lane
builds ten exact 16-bit squares (about 8,800 cells), five 33-bit shifts by the
cost shift, and nine pipeline stages of wide branch data. Each reconstruction
unit carries its 58-bit operand set through all twelve stages. The rate table
holds two banks of 64 x 31 bits, the pending and working tables and the row
selection for the lanes.

Two lanes. ``NUM_LANES`` stays at three because two lanes take 2,080 cycles a
TU and about 2,650 cycles of latency, against the locked 1,040 and 2,150. The
two-lane count was not synthesized. As an estimate, removing one lane gives
about 167,000 cells.

What followed. The datapath was restructured for area and for the long
multiply stages found at placement (run ``place-1``). The size check stays
open in ``signoff/pending`` until the count is under its bar.
