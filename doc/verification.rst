Rapakivi-RDOQ verification
==========================

The top-level testbench (``tb/rdoq_tb.sv``) drives ``rdoq`` only through its
ports and checks every output beat against the reference model. The model
(``model/rdoq_model.py``) computes the expected beats, and its generator
(``model/gen_cases.py``) writes them with the stimulus into ``tests/cases/``.
The bench reads those files with ``$readmemh`` and chooses its own gaps,
backpressure, resets and ring timing from a seed.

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
