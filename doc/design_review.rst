Design review
=============

The plan was reviewed against the statement of work before the RTL was
written, by readers who took no part in it and worked concrete cases through
it. A second reading later added rows D1 to D5, and the change that takes each
mode's distortion from the trellis was read the same way (rows A1 to A3). Each row gives the failing
case, its severity, what the specification now says, and the test or run that
covers it. Bench runs are named by their plusargs (``test=workload`` and so
on) in ``design.json``. A row whose test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back 32x32 TUs: the skid took the next TU's last beat early and
       held it until the trellis was free, so port-to-port latency was about
       2,380 cycles and depended on what came before.
     - serious
     - The last data beat crosses the port only in the cycle the schedule can
       take it, ``in_ready`` computed a cycle ahead. Latency counts from the
       port and is L(N) = 3N/2 + L0.
     - ``test=workload`` prints ``FIGURE latency_cycles``; ``test=mixed``
       checks that L(N) is one constant per size whatever precedes it.
   * - R2
     - Two lambda*R banks served three TUs, so a lambda change between TUs
       changed an earlier TU's decision.
     - serious
     - Lanes carry each state's exact rate sum, so the backtrace reads no
       table. A bank holds R and lambda*R and is free when its TU's trellis
       has passed the rate stage.
     - ``test=operands`` (lambda and QPs change on every TU, back to back).
   * - R3
     - A commit that reached ``clk`` in the middle of a lambda*R build gave
       one TU entries from two tables.
     - serious
     - The commit loads a pending table. The working table takes it when a
       header crosses the port, and no header crosses while a build runs.
     - ``test=ring`` (commits at every phase of a TU, including within 16
       cycles after a header).
   * - R4
     - One QP for all modes: VVC dequantizes mode 2 with Qp'CbCr, so mode 2's
       reconstruction differed from the decoder's.
     - serious
     - The header carries the three Qp' values and each lane and
       reconstruction uses its own mode's.
     - ``test=operands`` (three different QPs, a joint offset of -1 with a
       mode-2 win).
   * - R5
     - The first ACS (add, saturate, four-way compare tree) was about 900 ps
       at SS against 650 to 700 ps available.
     - serious
     - Cheapest candidate per transition chosen outside the loop, so two
       branches per state. Path-cost difference compared with branch-cost
       difference beside the adds, by a tree of two-bit compares.
       Renormalisation folded into the adder inputs.
     - Placed timing at SS with scan, clock gates, OCV and uncertainty; the
       ACS paths read in the run record (runs/).
   * - R6
     - A lower-bound count gave 56,000 to 58,000 cells against the planned
       48,000.
     - serious
     - Cells counted per unit at the first synthesis and reported. The lane
       count stays at three (D2).
     - Synthesis run record in runs/ and the README.
   * - R7
     - The rate unit's 3,800 to 4,400 flops filled the strip above the
       coefficient buffers before any logic.
     - serious
     - Only the ring, shadow, pending and working tables go in the strip. The
       R and lambda*R banks sit at the west end of the lanes.
     - ``scripts/check_floorplan.py`` (region densities after placement).
   * - R8
     - At 0.09 um2 a cell the core was 24,500 um2, and the lane band reached
       75% before clock tree and repair.
     - serious
     - Area counted as flops at their size plus logic, and the floorplan
       script computes the outline from the synthesized area.
     - Floorplan run: utilization and aspect measured by
       ``scripts/check_floorplan.py``.
   * - R9
     - A reset during an input gap: the stall closed every clock gate, so the
       synchronous reset never reached the sequencer.
     - serious
     - The synchronised reset is ORed into every clock-gate enable and forces
       the stall flops to 0.
     - ``test=reset_clk`` (reset mid-traffic, in an input gap and under
       backpressure, then a TU in the first cycle after reset).
   * - R10
     - 4x4 TUs back to back with ``out_ready`` low for 40 cycles: the next
       TU's decision rewrote ``out_tu_*`` under the previous TU's last beats.
     - serious
     - Two per-TU record registers and a TU tag in each east skid entry.
     - ``test=backpressure`` (``out_tu_*`` checked on every beat).
   * - R11
     - A header where a data beat was due raised the stall and froze the
       block for good.
     - serious
     - The input stall comes only from port events. A misplaced beat is
       taken, dropped and sets ``err_proto``.
     - ``test=proto`` (short and long TUs, then correct traffic bit-exact).
   * - R12
     - The trellis reads a coefficient word every fourth cycle, and the kit's
       SRAM model drives X on read data after an idle cycle.
     - minor
     - The SRAM wrapper captures read data after every enabled read and
       holds it.
     - Every bit-exact run; ``scripts/four_state_sim.py`` (four-state Icarus
       run, no control output unknown after reset).
   * - R13
     - The ring shifted and took a commit while its domain was in reset.
     - minor
     - The ring ignores ``ring_shift`` and ``ring_commit`` in reset. A commit
       that meets a ``clk`` reset is held until the domain leaves it.
     - ``test=reset_ring``.
   * - R14
     - One operand set per lane made the TU interval 1,041 cycles at the
       final lane depth.
     - minor
     - Two operand sets per lane, selected by a set bit that travels with
       each pair.
     - ``test=workload`` prints ``FIGURE tu_cycles`` (at most 1,040).
   * - D1
     - Saturated path costs: a 4x4 TU whose last position has Cb = 10000,
       Cr = 0 drives every path cost to the 24-bit maximum, after which an
       unreachable start state can win and the decoder reconstructs other
       values.
     - serious
     - Branch costs are normalised by the least branch of each position and
       saturate at 2^21 - 1. Unreachable start states begin at 2^22. Path
       costs are renormalised by 2^23 when all four reach it, so they never
       saturate. The model does the same.
     - ``test=saturation``; the model's test that every path is legal for a
       decoder.
   * - D2
     - The lane-count rule picks two lanes (46,000 cells is nearer 48,000),
       but two lanes give 2,080 cycles a TU and a latency near 2,650,
       against the locked limits of 1,040 and 2,150.
     - serious
     - ``NUM_LANES`` is fixed at 3. The synthesized count corrects the
       planned size. The two-lane variant is not built.
     - ``test=workload`` figures; synthesis count in runs/.
   * - D3
     - A commit held over a ``clk`` reset copied the shadow register after
       the host had begun to shift the next table into it.
     - serious
     - ``ring_shift`` stays low for 4 ``ring_clk`` edges after the later of
       the commit and the rise of ``rst_n``. The commit logic and pending
       table do not depend on the stall.
     - ``test=reset_ring`` (commit during ``rst_n``).
   * - D4
     - No bit depth was defined, and a 6-bit Qp' fits only 8-bit video: 10-bit
       Qp' reaches 75 and wrapped.
     - serious
     - The header carries the bit depth (8 to 11) and 7-bit Qp' fields. The
       shifts follow VVC's bdShift with the bit depth.
     - ``test=operands`` (10-bit video with Qp' up to 75, all bit depths).
   * - D5
     - With the stall formed from the skid buffers, a beat waiting at the
       east port while the pipeline ran made the latency counted at the
       ports shorter under backpressure.
     - serious
     - The stall is formed from port events only, so the pipeline stops for
       exactly the cycles that the testbench counts as stalled.
     - ``test=backpressure`` (fixed latency in unstalled cycles).
   * - A1
     - The change that takes D from the trellis and drops the measure pass
       removes at most about 40,700 cells and adds about 5,900, so a design
       of about 153,000 synthesized cells still needs more memory in
       detailed routing than this machine has (0.3 GB per 1,000 instances).
     - serious
     - Not closed by this change alone. The synthesized count and the
       routing memory are measured again on the changed RTL, and the memory
       check of the route stage uses the two measured stand-in points.
     - Runs ``synth-3`` and ``route-2`` (see ``runs/``).
   * - A2
     - Moving D with the same select as the path cost nearly doubles the
       load on the ACS's first-position clear and select nets, on a path
       that already missed by 3.4 ps at placement.
     - serious
     - S and D are updated one cycle after the compare, from the registered
       pick and the registered E and R of each transition, so they load no
       net of the loop.
     - Placed timing of the ACS loop in ``runs/``; bench bit-exact.
   * - A3
     - With one held operand set for the reconstruction units, back-to-back
       4x4 TUs could change the operands while the previous TU's last
       positions were still in the units.
     - minor
     - The operands load only at the decision, ``DECIDE_DEPTH`` cycles
       after ``bt_start``, and ``bt_start`` comes at least
       ``N/2 + BT_BUSY0`` cycles after the previous one, so the units are
       empty by then. An assertion in ``rdoq_backtrace`` fires if a
       decision lands while a position is in the units.
     - ``test=small`` (24 4x4 TUs back to back, winning mode and CSign
       changing on every TU); the assertion build of the bench.
