Whole sign-off run of release 1.1 from a clean checkout
=======================================================

Run ``signoff-13``: ``make signoff SIGNOFF_ARGS="--record -j 10"`` in a
fresh worktree of d97dd0e beside the project's other checkouts, with an
empty build folder, signoff 1.6d. The flow stages up to the finished layout
are those of release 1.0 (e2fa761); the views stage is that of 0b771e7,
and the later commits changed only the README, the release notes and run
records. A 24 GB swap file was on, as in ``views-2``. The project's CI
(``.ci/run`` on a clean clone of d97dd0e, with ``HOME`` unset) ran beside
synthesis, placement and the first 90 s of the clock stage, and passed in
22 min; nothing else ran on the machine from then to the views.

How the run went
----------------

Every stage was rebuilt from synthesis. Times are from the stages' marker
files in the build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 6 min 26 s
     - ``synth.v`` byte for byte that of ``views-2``
   * - floorplan to placement
     - 14 min 41 s
     - ``5_place.odb`` byte for byte that of ``views-2``
   * - clock stage
     - 13 min 15 s
     - 
   * - global route
     - 44 min 18 s
     - no overflow; setup +0.1 ps at SS, hold +6.2 ps at SS and +2.8 ps at
       FF; its slack report is that of ``views-2``, line for line
   * - detailed route
     - 1 h 59 min 52 s (the router itself 1 h 46 min 43 s, peak 47.8 GB,
       about 13 GB of it in swap when sampled)
     - markers after iterations 0 to 4: 49,995 / 7,057 / 4,576 / 101 / 6,
       and 0 after the router's last pass: those of ``signoff-12``
   * - ECO stage
     - 9 min 33 s
     - 425 swaps; flow's timing at the end: setup +1.1 ps at SS, hold
       +8.4 ps at SS and +2.7 ps at FF (the report of ``views-2``, line for
       line)
   * - finish
     - 6 min 26 s
     - ``final.def`` and ``final.v`` byte for byte those of ``views-2``
       (and so of ``signoff-12``); ``final.gds`` equal record for record
       once the dates in its library and structure headers are set aside
   * - views
     - 21 min 18 s
     - every view written and read back (OpenROAD, KLayout, OpenSTA); the
       four timing models, the arc tables, the port timing and the LEF and
       netlist byte for byte those of ``views-2``, the SPEF too apart from
       its date line; both model checks pass (below)

The stages took 3 h 55 min 49 s.

Sign-off command
----------------

The target then ran ``signoff run signoff/rdoq.toml --record -j 10`` on
this build (1 h 50 min, the routing check the longest at 6,612 s, with the
release run ``release-3`` beside it) and ``make checks``. It ended::

    SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty. ``record`` is not applicable in a run that
writes the record: the 17 figures it wrote to ``runs/signoff.csv`` are those
committed from ``signoff-12``, figure for figure (the file shows no change).

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-13``
   * - slack
     - pass, 36 of 36: setup +1.107 ps at SS, +148.1 at TT, +200.2 at FF;
       hold +8.437, +5.734, +1.328 ps; shift setup +726.2 ps at SS, hold as
       in the functional mode (``signoff-12``'s figures)
   * - electrical, clocks, corners, parasitics
     - pass, 13, 16, 11 and 3 of each
   * - ir, power
     - pass: 0.85% (5.95 mV) static drop; 150.8 mW at TT on the workload
       run, estimates on the SRAM model
   * - routing, drc, lvs
     - pass: no router marker, open or short; no DRC marker beyond the
       stock classes; LVS 7 of 7
   * - size, bench, coverage, mutants, gatesim, equiv, rtl, structure,
       crossings, design, lock, goals
     - pass: 148,455 cells counted; 15 of 15 bench items, 1,026 cycles a
       TU, latency 1,088; 99.2% lines, 98.4% branches; 96.7% and 80% of
       mutants; 22 of 22 gatesim items
   * - placement, macros, grid, sdc, constrained, exceptions
     - pass

The views stage's own checks, in the same target::

    PASS views models ss: 1126 port checks, none with more slack in the models than in the layout; not bounded: ring_rst_n, rst_n
    PASS views models ff: 1126 port checks, none with more slack in the models than in the layout; not bounded: ring_rst_n, rst_n

The project's checks in the same target pass: the four-state run after
reset (no control output unknown over 156 cycles), the scan shift through
all 17 chains (1,699 shift cycles), the measurement (utilization 52.0% at
the start and 61.3% at the end, 1,729 SLVT cells or 1.01%, ``clk`` reaching
its clock pins 406.2 to 630.0 ps after the edge at SS and 233.7 to 373.3 ps
at FF) and the clock-slew script. The whole target took 6 h 5 min and ended
without an error.

What it shows, and what it does not
-----------------------------------

- Release 1.1 is signed off at d97dd0e: one clean ``make signoff`` gives
  ``SIGNOFF PASS`` and the project's checks pass, and its build gives ``SIGNOFF PASS`` under ``--release``
  (``release-3``).
- The layout is release 1.0's: the final DEF and netlist are byte for byte
  those of ``views-2``, which repeated ``signoff-12``, and the GDS differs
  only in its header dates. The margins are as thin as there: setup
  +1.1 ps at SS and hold +1.3 ps at FF.
- The timing models, arc tables and port timing are byte for byte those of
  ``views-2``, so that run's comparison tables stand for this build.
- Not checked here: the models away from the sign-off driver and load, TT
  and the shift mode (no models), and timers other than OpenSTA.
- The router needed the swap file: with 47 GiB of memory its peak of
  47.8 GB does not fit without it.
