Bench, coverage and mutants on the restructured datapath
=========================================================

Run ``bench-2``: ``signoff run signoff/rdoq.toml --only design,bench`` and
``--only coverage,mutants`` at commit f1cacac (RTL of ae64d66, bench and cases
with the clip TUs of the saturation case).

.. list-table::
   :header-rows: 1

   * - figure
     - ``bench-1``
     - ``bench-2``
   * - runs passing
     - 10 of 10
     - 10 of 10
   * - TU interval, 32x32 back to back
     - 1,026
     - 1,026
   * - latency, 32x32
     - 1,600 (L0 64)
     - 1,600 (L0 64)
   * - mutants caught, all draw
     - 26 of 30 (later draw at 556faef)
     - 28 of 30
   * - mutants caught, control draw
     - 15 of 20 (later draw at 556faef)
     - 15 of 20
   * - lines, branches covered
     - passed
     - 99.89%, 99.11%

The two mutants of ``has_even`` in the branch unit were caught once three TUs
at bit depth 11 and Qp' 0 to 2 drove both candidate magnitudes of a quantizer
to the 32,767 clip. The seven survivors left, and why no port can see six of
them, are listed in ``doc/verification.rst``. The seventh, the reset of
``out_last``, is now checked by the bench (``out_last`` low while ``rst_n`` is
low), which the interface specification states.
