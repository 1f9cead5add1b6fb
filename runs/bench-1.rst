First bench run on the full RTL
===============================

Run ``bench-1``: ``signoff run signoff/rdoq.toml --only lock,design,bench``
at commit bb70131. All ten runs of ``tb/rdoq_tb.sv`` passed bit-exact against
the model's cases, in 22 s of simulation::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        14 of 14 items passed, 22 s
    figures: bench_tu_cycles=1026 bench_latency_cycles=1600 bench_latency_l0_cycles=64

32x32 TUs ran back to back every 1,026 cycles (limit 1,040) with a latency of
1,600 cycles (limit 2,150). A later lane change moved the lane depth from 22 to
21, which gives L0 = 63 and 1,599 cycles from commit 556faef on.

Coverage and mutants passed at commit 556faef (``signoff run --only
coverage,mutants``, 430 s). Nine mutants survived. Five of them only enable an
SRAM or a clock gate in an idle cycle (``rdoq_coef_buf.sv:20``,
``rdoq.sv:305`` twice, ``rdoq_seq.sv:307``, ``rdoq_seq.sv:384``). One drops the
reset of ``out_last`` while ``out_valid`` is low (``rdoq_out.sv:141``). Three
change the candidate choice when both candidate magnitudes of a quantizer are
clipped to 32,767 (``rdoq_cand.sv:68``, ``rdoq_branch.sv:256`` twice), which
no case reaches yet. They have no better test yet.
