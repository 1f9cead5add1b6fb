Distortion from the trellis
===========================

Run ``bench-3``: ``signoff run signoff/rdoq.toml --only design,bench`` and
``--only lock,coverage,mutants`` on commit 39ad550, the RTL in which each lane
carries the exact distortion sum of every survivor path beside its rate sum.

The backtrace used to follow all three modes' paths through six
reconstruction units to measure D, and only then replay the winner. The lane
already computed the same squared error for every candidate, so the sum along
each survivor path is D itself (the model now computes both and stops on a
difference, and all eight cases agree). The measure pass is gone, the
decision starts when the lanes end, and two reconstruction units rebuild the
winner at two positions a cycle. The lane of mode 1 forms the level-zero error
and the pair for the other two lanes. A review of the change found that D
must not load the ACS compare (the sums now follow a cycle later as sum and
carry words), and that back-to-back 4x4 TUs could change the held operands
under the previous TU's last positions; the new run ``test=small`` drives that
case and an assertion watches it (design review rows A1 to A3).

::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        15 of 15 items passed, 34 s
    figures: bench_tu_cycles=1026 bench_latency_cycles=1088 bench_latency_l0_cycles=64
    PASS  coverage     3 of 3 items passed, 35 s
    FAIL  mutants      1 of 2 items passed, 262 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - ``bench-2`` (f1cacac)
     - ``bench-3`` (39ad550)
   * - runs, bit-exact
     - 10 of 10
     - 11 of 11
   * - TU interval, 32x32 (cycles)
     - 1,026
     - 1,026
   * - latency, 32x32 (cycles)
     - 1,600 (3N/2 + 64)
     - 1,088 (N + 64)
   * - coverage, lines and branches
     - 99.89%, 99.11%
     - 99.17%, 98.45%
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 13 of 20

The mutant draw follows the RTL's text, so the change drew new control
mutants. The seven survivors change no port as far as the RTL was read
(``doc/verification.rst``): two clock-gate enables stuck open, three reads
that nothing uses, and two registers whose lost reset is flushed within the
minimum reset. A reset during the mode decision was added to
``test=reset_clk`` for one of them, and it still survives, because the flag
clears inside the reset itself. The command sets such mutants aside only
when its proof finishes, which it does not on this design, so the control
bar stands in ``signoff/pending``. The unit tests (6) and the four-state run
pass. The bench was also built with assertions on (the sign-off build leaves
them out) and no assertion fired in the 11 runs.
