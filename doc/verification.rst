Rapakivi-RDOQ verification
==========================

The top-level testbench (``tb/rdoq_tb.sv``) drives ``rdoq`` only through its
ports and checks every output beat against the reference model. It also
counts the accesses at the SRAM macros' pins through its own models of the
macros (``tb/rdoq_sram_models.sv``). The model
(``model/rdoq_model.py``) computes the expected beats, and its generator
(``model/gen_cases.py``) writes them with the stimulus into ``tests/cases/``.
The bench reads those files at the start of a run and chooses its own gaps,
backpressure, resets and ring timing from a seed.

Runs
----

``design.json`` lists eleven runs of the bench.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - stimulus
   * - ``+test=workload``
     - ten 32x32 TUs back to back, with the first commit held by
       ``rst_n``. It measures the TU interval and the 32x32 latency.
   * - ``+test=mixed``
     - every TU shape behind a smaller and a larger one
   * - ``+test=backpressure`` (seeds 1 and 2)
     - input gaps and changing ``out_ready`` duty, then eight 4x4 TUs
       with ``out_ready`` low for 40 cycles
   * - ``+test=operands``
     - Qp', bit depth, CSign, cost shift and lambda over their ranges
   * - ``+test=saturation``
     - saturated branch costs, full-scale coefficients and candidates at
       the 32,767 clip
   * - ``+test=small``
     - 24 4x4 TUs back to back, each with another winning mode and the other
       CSign than the one before, so that the backtrace's held operands
       change at the shortest TU spacing
   * - ``+test=proto``
     - misplaced header and data beats, then ``rst_n``
   * - ``+test=ring``
     - four rate tables, each committed while the previous one is in use
   * - ``+test=reset_clk``
     - ``rst_n`` in mid-traffic, in an input gap, under backpressure,
       while a mode decision runs, when idle and in each cycle of a commit
       transfer
   * - ``+test=reset_ring``
     - ``ring_rst_n`` and both resets during table loads and commits

The candidate magnitudes reach the 32,767 clip only from z = 65,533 on, which
needs qsh = 13 or less. At bit depth 11 and Qp' 0 an 8x16 or 4x32 TU has
qsh = 13 and z = 2a (a is the magnitude of c), so a = 32766 gives z = 65,532, just
below the clip, and a = 32767 clips both candidates of both quantizers to the
odd 32767. An 8x32 TU at Qp' 2 gives z = 65,533 for a = 29183 in mode 2, where
both Q1 candidates are 32767 and Q0 keeps 32766 and 32767. The saturation case
carries one TU of each kind with lambda 50 and a cost shift of 8. The clipped
level then costs less than level 0, so a parity 0 transition that wrongly took
it would change the path.

Checks beside the model
-----------------------

Besides the beats, their latency and the TU interval, every run checks the
following.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - fails when
   * - east port register
     - ``out_data`` or ``out_last`` changes at an edge after which
       ``out_valid`` is low, and the cycle that the edge ends had no stall
       event. ``out_last`` may fall during a reset. The check starts when
       the power-up reset ends and skips the first three edges of each later
       reset, in which the pipeline still runs (``interface.rst``, Output
       stream).
   * - SRAM accesses
     - the reads and writes of the coefficient buffers or the survivor banks
       differ from the counts per TU of ``spec.rst`` (section SRAMs), summed
       over the TUs that completed since the last reset. It is checked at the
       end of every run and at each reset that finds the block idle.

The bench's SRAM models read and write as the kit's models do in sign-off
simulation, with X on the read data after a cycle without an enabled read,
and add each enabled access to a count in the package
``rdoq_sram_counts``. The netlists keep the macros under the same names, so
the gate-level runs use these models and the same checks.

Case files
----------

Each case NAME has three files. Every file starts with a ``//`` line naming
the generator.

``NAME.beats.hex``
  One input beat a line, 39 hex digits (156 bits), first beat first:

  .. list-table::
     :header-rows: 1

     * - bits
       - field
     * - 155:148
       - table index: for a header, the table that must be the pending table
         when it crosses (``NAME.tables.hex``); 0 on data beats
     * - 147:132
       - TU index of the beat (the order of the TU among the TUs that give
         output), or FFFF for a beat that is dropped as a protocol error
     * - 131:129
       - 0
     * - 128
       - ``in_hdr``
     * - 127:0
       - ``in_data``

``NAME.expect.hex``
  One expected output beat a line, 102 hex digits (408 bits), in output order:

  .. list-table::
     :header-rows: 1

     * - bits
       - field
     * - 407:392
       - TU index
     * - 391
       - 0
     * - 390
       - ``out_last``
     * - 389:198
       - ``out_data``
     * - 197:196
       - ``out_tu_mode``
     * - 195:153
       - ``out_tu_dist``
     * - 152:132
       - ``out_tu_rate``
     * - 131:88
       - ``out_tu_cost1``
     * - 87:44
       - ``out_tu_cost2``
     * - 43:0
       - ``out_tu_cost3``

``NAME.tables.hex``
  Rate tables, 64 lines each of 3 hex digits: line 64t + e is entry e of
  table t.

A TU's output is the model's result for the beats that the TU took, so a case
with protocol errors lists the TU as the model parses the stream.

A reset drops the TUs in flight. After a reset the bench discards the expected
beats of every TU that had not finished, resumes the stimulus at the next
header in ``NAME.beats.hex``, and expects that TU and the following ones in
full.

Mutants
-------

A mutant that survives the bench gets a better test, and the RTL is never
changed to remove one. The control draw of run ``bench-3`` caught 13 of 20,
against a bar of 14. The two checks above were written for its survivors,
and with them run ``bench-4`` (signoff 1.6d, the same draw) catches 16 of
20 control mutants and 29 of 30 over all modules. One mutant of the second
draw was set aside by the command's own rule and redrawn.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - result
   * - 23, ``rdoq_coef_buf``: read enable stuck at 1 in the SRAM request
     - Caught by the SRAM access counts in ``+test=proto``: 7,690
       coefficient-buffer reads where 152 are due.
   * - 91 and 103, ``rdoq``: survivor bank select stuck at 1 in a bank's
       read enable
     - Caught by the SRAM access counts in ``+test=proto``: 92 survivor-bank
       reads where 76 are due, since the lane also reads the bank of the
       other parity.
   * - 101, ``rdoq_seq``: ``read_req`` stuck at 1 in the buffer read enable
     - Caught by the SRAM access counts in ``+test=proto``: 248
       coefficient-buffer reads where 152 are due.
   * - 105, ``rdoq_out``: the reset lost in the logic of the head's record
       tag
     - Survives, and the east port register check misses it. The mutant
       reloads only ``head_tag`` in a reset, not ``out_data`` or
       ``out_last``. Both record registers load the same record during a
       reset, so ``out_tu_*`` are the same whichever the tag. After the
       reset the tag differs only until the first beat, and only while
       ``out_valid`` is low, where ``out_tu_*`` may change. The design
       itself shows the mutant's values whenever the tag was 0 before the
       reset, so no port rule separates the two.
   * - 106, ``rdoq_joint`` in lane 1: stage 3 gate open in every unstalled
       cycle
     - Survives. The stage loads in cycles without a pair, but the
       candidate stage after it loads only with a valid pair, so nothing it
       loads in between is read. Its registers reach no port and no SRAM
       pin.
   * - 108, ``rdoq_seq``: rate lookup line gate open in every unstalled
       cycle
     - Survives. The line shifts in idle cycles, but its valid bits stay
       low, and every user of its class, bank and last bit qualifies them
       with ``lookup_valid``. The line reaches no port and no SRAM pin.
   * - 92, ``rdoq_decide``: lost reset of the start flag
     - Survives. The flag is loaded from the step counter, which the reset
       clears at its first edge, so the flag is low again at the second
       edge, and the phase register that it feeds is reset throughout.
       Every reset lasts at least 4 cycles, so no legal reset lets the
       flag start a decision.
   * - 27, ``rdoq_branch``: a rate bit of the level class 0 entry stuck at
       0 in the Q0 index 2 lookup (draw over all modules)
     - Survives. Q0 index 2 is min((z >> 1) + 1, 32767), at least 1, so
       level class 0 is never selected there by any input.

The east port register check was seen to fail once on a local change to
``rdoq_out`` that drops the reset branch of the head register, so that it
loads during a reset (``+test=reset_clk``: out_data changed with out_valid low
and no stall, in reset). That change was not kept.

Run ``so-bench`` passes every bench run on the RTL with both checks, in
8.0 s of simulation for the eleven runs together, with 99.2% of lines and
98.4% of branches covered. The gate-level runs were not made.
