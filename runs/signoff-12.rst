Whole sign-off run of the current flow from a clean checkout
============================================================

Run ``signoff-12``: ``make signoff SIGNOFF_ARGS="--record -j 10"`` in a
fresh worktree of e2fa761 beside the project's other checkouts, with an
empty build folder, signoff 1.6d. The flow's files are those of bc03fd4
(run ``route-10``); the later commits changed only the README, the release
notes and run records. Nothing else ran on the machine during the stages
up to the views.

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
     - 5 min 54 s
     - 
   * - floorplan to placement
     - 15 min 41 s
     - ``5_place.odb`` byte for byte ``route-10``'s
   * - clock stage
     - 15 min 4 s
     - the same log as ``route-10``'s, line for line
   * - global route
     - 53 min 12 s
     - no overflow, usage 26.86%; setup +0.1 ps at SS, hold +6.2 ps at SS
       and +2.8 ps at FF: ``route-10``'s figures
   * - detailed route
     - 2 h 6 min (the router itself 1 h 53 min, peak 47.6 GB)
     - markers after iterations 0 to 4: 49,995 / 7,057 / 4,576 / 101 / 6,
       and 0 after the router's last pass: ``route-10``'s, marker for
       marker
   * - ECO stage
     - 8 min 22 s
     - 425 swaps, the list byte for byte ``route-10``'s; flow's timing at
       the end: setup +1.1 ps at SS, hold +8.4 ps at SS and +2.7 ps at FF
   * - finish
     - 6 min 45 s
     - ``final.def`` and ``final.v`` byte for byte ``route-10``'s; 17 scan
       chains
   * - views
     - 10 min 5 s
     - every view written and read back (OpenROAD, KLayout, OpenSTA)

The stages took 4 h 1 min. The detailed router took 1 h 53 min against
2 h 18 min in ``route-10`` on the same input. The ODB files from the clock stage on differ from
``route-10``'s in a few thousand bytes while their logs, the final DEF and
the final netlist are equal, so the difference is in how the database
file is written, not in the layout.

``route-10``'s record listed the router's markers as
49,995 / 7,057 / 4,576 / 6 / 0; its log, read again for this run, has
101 after iteration 3 and 6 after iteration 4, and 0 after the last pass.

Sign-off command
----------------

The target then ran ``signoff run signoff/rdoq.toml --record -j 10`` on
this build (1 h 55 min, the routing check the longest at 5,708 s) and
``make checks``. The whole target took 5 h 49 min and ended with status 0,
at a peak of 48.8 GB (the detailed router)::

    SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty, so nothing was left open. ``record`` is not
applicable in a run that writes the record: its 17 figures went to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-12``
     - ``signoff-10`` (whole run, 4df35ea)
   * - slack
     - pass, 36 of 36: setup +1.1 ps at SS (``u_branch.cost_q[274]`` to
       ``branch_cost_q6[150]``, lane 2), +148.1 at TT, +200.2 at FF; hold
       +8.4, +5.7, +1.3 ps (at FF ``in_hdr`` to ``u_in_skid.head_valid``);
       shift setup +726 ps at SS, hold as in the functional mode
     - fail: setup -16.0 ps at SS on ``in_data[3]`` to
       ``u_in_skid.in_ready``, FF hold -4.7 ps on 5 endpoints
   * - electrical
     - pass, 13 of 13: no pin over; worst slew 0.305 ns at SS, 0.269 at
       TT, 0.284 at FF (limit 0.32), worst load 20.9 fF (limit 23.04)
     - fail: 15 pins at SS, 21 at TT, 27 at FF, on one net of 106 loads
   * - clocks
     - pass, 16 of 16: clock slew at TT at most 28.0 ps (limit 60),
       port registers within 25.1 ps of the mean at SS (limit 45.5)
     - pass: 29.7 ps, 31.2 ps
   * - ir, power
     - pass: 0.85% on VDD and 0.76% on VSS (5.95 and 5.29 mV); 150.8 mW
       at TT on the workload run, estimates on the SRAM model
     - pass: 0.85%; 150.8 mW
   * - routing, drc, lvs
     - pass: no open, short or rule marker; no DRC marker beyond the 18
       rule classes that stock blocks break (123 of 612 windows); LVS 7 of
       7
     - pass, the same
   * - size, bench, coverage, mutants, gatesim, equiv, rtl, structure,
       crossings, design, lock, goals
     - pass: 148,455 cells (ceiling 300,000); 15 of 15 bench items,
       1,026 cycles a TU, latency 1,088; 99.2% lines, 98.4% branches;
       29 of 30 and 16 of 20 mutants; 22 of 22 gatesim items
     - pass, the same figures
   * - placement, macros, grid, parasitics, corners, sdc, constrained,
       exceptions
     - pass
     - pass

The project's checks in the same target pass: the four-state run after
reset (no control output unknown), the scan shift through all 17 chains
(1,699 shift cycles), the measurement (utilization 52.0% at the start and
61.3% at the end, 1,729 SLVT cells or 1.01%, ``clk`` reaching its clock
pins 406.2 to 630.0 ps after the edge at SS and 233.7 to 373.3 ps at FF,
the six stall copies with at least +11.8 ps of setup) and the clock-slew
script (neither SDC sets a clock-path transition limit).

What it shows, and what it does not
-----------------------------------

- The design is signed off at this commit: one clean ``make signoff``
  gives ``SIGNOFF PASS`` and the project's own checks pass.
- The rebuild repeats ``route-10``, so the partial runs made on that
  build now stand as part of a whole run. The margins are as thin as there:
  setup +1.1 ps at SS and hold +1.3 ps at FF.
- Five mutants survive, as in every run since ``bench-4``: one of 30 over
  all modules and four of the 20 in control logic. Both rates pass their
  bars, and the survivors are listed in the verification plan.
- The release run (``release-2``) was made on this build from a second
  checkout of the same commit, beside the sign-off command.
