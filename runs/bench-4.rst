Bench checks for the surviving mutants
======================================

Run ``bench-4``: ``signoff run signoff/rdoq.toml --only design,bench,coverage``
and ``--only mutants`` (signoff 1.6d, 2 jobs) on the bench of 8377840 with
the RTL of 39ad550. The mutants check draws the same mutants as in
``bench-3``.

The bench has two new checks, written for the survivors of ``bench-3``
(``doc/verification.rst``):

- SRAM accesses per TU, counted at the macro pins by the bench's models of
  the two SRAM macros (``tb/rdoq_sram_models.sv``), which otherwise behave
  as the kit's models do in sign-off simulation. Each TU of N coefficients
  writes N/4 words of its coefficient buffer and reads each twice, writes
  N/4 survivor words in every lane and reads N/4 from the winner's bank only
  (``doc/spec.rst``). The check runs at the end of every run and at each
  reset that finds the block idle.
- The east port register: ``out_data`` and ``out_last`` hold between beats
  and during a reset from its third edge (``doc/interface.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``bench-3``
     - ``bench-4``
   * - control mutants caught (bar 14 of 20)
     - 13
     - 16
   * - mutants over all modules caught (bar 26 of 30)
     - 28
     - 29
   * - bench runs passing, simulated time of all runs
     - 11 of 11
     - 11 of 11, 8.0 s
   * - coverage, lines and branches
     - 99.2%, 98.4%
     - 99.2%, 98.4%

::

    PASS  mutants      2 of 2 items passed, 918 s
            note: nothing fails under the pending row rdoq:mutants:control in signoff 1.6d: remove the row if its fault is mended

Each check was seen to fail: the access counts on mutants 23 and 101
(7,690 and 248 coefficient-buffer reads where 152 were due) and 91 and 103
(92 survivor-bank reads where 76 were due), all in ``+test=proto``, and the
east register check on a local change, not committed, that let the head
register of ``rdoq_out`` load during reset (``+test=reset_clk``: "out_data
changed with out_valid low and no stall, in reset"). The east check does
not catch mutant 105, which changes only the record tag.

The pending row for the mutants check is removed. Not run here: the
gate-level check with the bench's SRAM models; it runs in ``signoff-9``.
